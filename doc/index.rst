Whitefish-VBC
=============

.. toctree::
   :maxdepth: 2

   interface
   specification
   design_review
   integration
   reports
