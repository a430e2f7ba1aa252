# PROTOCOL MODELS (Murphi, checked with rumur; not part of CI)
.PHONY: model model-mutants

model:
	model/murphi/run.sh

model-mutants:
	model/murphi/run.sh --mutants
