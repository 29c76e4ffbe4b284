A1_MUTANTS_DIR ?= $(A1_DIR)/mutants

.PHONY: a1-mutants

# Each mutant of the A1 lines is built and given the A1 runs. A mutant that no run catches fails the target.
a1-mutants: a1-rtl a1-tb
	python3 tests/a1_mutants/run_mutants.py $(A1_DIR) $(A1_MUTANTS_DIR) tests/a1_mutants/mutants.tsv \
	  eco/a1_bench_runs.txt
