Release run
===========

This run is ``make signoff`` in a clean clone of commit 22a15b0 on 8 threads, with build outputs in an empty folder and an empty home folder. It ended with ``MAKE SIGNOFF: every step passed`` after 3 hours 24 minutes. Commit 22a15b0 is release 1.0.

Against closure_001 (commit ee4cb31) the commit changes only ``mk/signoff.mk``: ``make signoff`` now runs both sign-off runs with ``--release``, under which any open item fails, and copies sign-off's extracted parasitics of each corner into the views. No input of the layout changed.

Results
-------

* Bank: SIGNOFF PASS, 29 checks passed (``signoff run signoff/wfvbc_bank.toml -j 6 --release``), setup +15.1 ps at SS, hold +4.2 ps at FF.
* Top: SIGNOFF PASS, 29 checks passed (``signoff run signoff/wfvbc.toml -j 8 --release``), setup +68.8 ps at SS, hold +0.47 ps at FF, IR drop within its limit, DRC, LVS and routing clean, record 20 of 20.
* Own checks: OWN CHECKS PASS (four-state simulation, design figures, clock report, flat timing), and the whole-block scan shift passed.
* Every figure of both sign-off runs and of the own checks equals closure_001's, and the top's layout picture is the same byte for byte. The top's detailed route had the same 16,679 violations after its first pass and ended with none by itself, in 86.8 minutes (95.5 in closure_001, which shared the machine with other runs). The route repair stage passed the database through, and the ECO swapped one flop for hold.

The short excerpts committed with this record are in ``runs/release_001``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``signoff_excerpt.txt``
     - The check lines and verdicts of both sign-off runs, and the end of the log
   * - ``clock_groups.tsv``
     - The clock report's summary by level, corner and sink group
   * - ``clock_sinks_excerpt.tsv``
     - Eight latest sinks and six ``ring_clk`` sinks of the flat full sink table at SS
   * - ``clock_report_summary.txt``
     - Every line of the clock report
   * - ``flat_timing_summary.txt``
     - The flat-timing items without the crossing lines, with the worst path of each place
   * - ``flat_paths_excerpt.txt``
     - Two full paths: the worst setup path inside a bank at SS and the worst hold path in the top at FF
   * - ``port_budgets.tsv``
     - The bank's port budgets beside what each side delivered, for every group and bank

The clock report's full sink tables and summary by group, the flat-timing path reports and the port budgets come from the scripts of commit e7b4fd0 (``make clock-report``, ``make flat-timing``, ``make port-budgets``), run on this run's build after it ended; the clock report's summary by group was run again with the next commit's script, which counts the pass-through stages apart. Those scripts judge exactly as the release commit's do, and both gave the same verdicts and judged figures; the release commit's own checks, run by ``make signoff``, do not write the new tables.

Time
----

Bank flow 39 minutes, then its sign-off run (6 jobs) beside the top's flow. Top flow 126 minutes, of which the tree 22.6 and detailed route 86.8. Top sign-off run about 24 minutes (DRC the longest part), own checks 14 minutes.
