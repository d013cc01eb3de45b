# proofs that the mutant survivors of sign-off are unobservable (runs, Mutant survivors)
FORMAL_BUILD ?= $(CHECK_BUILD)/formal

.PHONY: check-mutants check-mutant-16 check-mutant-90 check-mutants-case check-mutant-16-case check-mutant-90-case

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
