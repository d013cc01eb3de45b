# formal proofs: the mutant survivors of sign-off are unobservable (runs, Mutant survivors), and the epoch
# steps once per release of the reset (plan, Tags)
FORMAL_BUILD ?= $(CHECK_BUILD)/formal

.PHONY: check-mutants check-mutant-16 check-mutant-90 check-mutants-case check-mutant-16-case check-mutant-90-case \
  check-epoch check-epoch-case

# the mutant survivors of sign-off, each shown unobservable on its mutated copy of the RTL
check-mutants: check-mutant-16 check-mutant-90

check-mutant-16 check-mutant-90: check-mutant-%:
	@scripts/run_check.sh mutant-$* 900 $(FORMAL_BUILD)/mutant_$*.log \
	  $(PYTHON) formal/prove_mutant.py --name mutant-$* --proof formal/mutant_$* --patch formal/mutant_$*/mutant.patch \
	  --work $(FORMAL_BUILD)/mutant_$*

# An observable change of the same line must be disproved, and a proof that cannot run does not count.
check-mutants-case: check-mutant-16-case check-mutant-90-case

check-mutant-16-case check-mutant-90-case: check-mutant-%-case:
	@line=$$(scripts/run_check.sh mutant-$*-case 900 $(FORMAL_BUILD)/cases/mutant_$*.log \
	  $(PYTHON) formal/prove_mutant.py --name mutant-$*-case --proof formal/mutant_$* \
	  --patch tests/cases/mutant_$*_observable.patch --work $(FORMAL_BUILD)/cases/mutant_$*); \
	echo "$$line"; case "$$line" in "CHECK mutant-$*-case FAIL disproved:"*) ;; *) exit 1 ;; esac

# the epoch steps once after each release of rst_n and never at its assertion, with the skew of the reset tree
check-epoch:
	@scripts/run_check.sh epoch 300 $(FORMAL_BUILD)/epoch.log \
	  $(PYTHON) formal/epoch/prove.py --name epoch --source rtl/mte_cfg.sv --work $(FORMAL_BUILD)/epoch

# The released block, which clears released_late asynchronously, must be disproved.
check-epoch-case:
	@line=$$(scripts/run_check.sh epoch-case 300 $(FORMAL_BUILD)/cases/epoch.log \
	  $(PYTHON) formal/epoch/prove.py --name epoch-case --source tests/cases/mte_cfg_released.sv \
	  --work $(FORMAL_BUILD)/cases/epoch); \
	echo "$$line"; case "$$line" in "CHECK epoch-case FAIL disproved:"*) ;; *) exit 1 ;; esac
