# Equivalence proofs of sign-off mutants: make -f tools/mutant_proof.mk proof-sched10
# The golden is gatesyn's reference of the RTL, the candidate the same
# reference of a mutated copy, lowered to Yosys gate cells because eqcheck
# reads word cells in the golden only.

MUTANT_PROOF_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
MUTANT_ROOT := $(patsubst %/tools/mutant_proof.mk,%,$(MUTANT_PROOF_MK))
MUTANT_SCRATCH ?= $(MUTANT_ROOT)/build/scratch-mutants
MUTANT_THREADS ?= 4
MUTANT_BUDGET ?= 600
MUTANT_UNSET ?= fixed
MUTANT_JOB = python3 $(MUTANT_ROOT)/tools/mutant_proof.py
MUTANT_SEQ_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MUTANT_MACROS = $(MUTANT_ROOT)/rtl/macros/fakeregfile_64x64.v $(MUTANT_ROOT)/rtl/macros/fakeregfile_128x64.v

.PHONY: proof-sched10 proof-top29

proof-sched10 proof-top29: proof-%:
	@# eqcheck refuses paths through links, so the folder is the real one
	@mkdir -p $(MUTANT_SCRATCH)/proof-$*/in
	$(eval DIR := $(shell readlink -f $(MUTANT_SCRATCH)/proof-$*))
	$(eval TOP := $(shell $(MUTANT_JOB) top $*))
	$(eval FILES := $(shell $(MUTANT_JOB) files $*))
	$(eval BOXES := $(addprefix --blackbox ,$(shell $(MUTANT_JOB) boxes $*)))
	$(MUTANT_JOB) mutate $* --folder $(DIR)

	@# golden and mutant references
	cd $(DIR) && gatesyn ref --top $(TOP) --lib $(MUTANT_SEQ_LIB) $(BOXES) --ignore-assertions \
	  -o in/golden.v --findings golden.findings $(addprefix golden/,$(FILES)) $(MUTANT_MACROS) \
	  > golden.log 2>&1
	cd $(DIR) && gatesyn ref --top $(TOP) --lib $(MUTANT_SEQ_LIB) $(BOXES) --ignore-assertions \
	  -o mutant_ref.v --findings mutant.findings $(addprefix mutant/,$(FILES)) $(MUTANT_MACROS) \
	  > mutant_ref.log 2>&1

	@# the mutant in gate cells; $$shiftx past its range lowers to x, taken as 0
	cd $(DIR) && yosys -q -p "read_liberty -lib $(MUTANT_SEQ_LIB); read_verilog -lib in/golden.v.boxes; \
	  read_verilog -icells mutant_ref.v; hierarchy -top $(TOP); techmap; setundef -zero; opt_clean; \
	  write_verilog -noattr -noexpr in/mutant.v" > mutant_gates.log 2>&1

	$(MUTANT_JOB) job $* --folder $(DIR) --budget $(MUTANT_BUDGET) --threads $(MUTANT_THREADS) \
	  --lib $(MUTANT_SEQ_LIB) --unset $(MUTANT_UNSET)
	cd $(DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo "exit $$?" >> eqcheck.log
	@grep -E "Verdict|^exit" $(DIR)/eqcheck.log
