# SEQUENTIAL EQUIVALENCE
# The tracker and the ring's sample registers against release 2.2's copies.
# EQUIV_FIXTURE names a changed copy of either file to prove instead, which
# must fail (tests/equiv/fixtures).
EQUIV_FIXTURE ?=
EQUIV_TIMEOUT ?= 1260
EQUIV_WORK = build/equiv/$(if $(EQUIV_FIXTURE),$(basename $(notdir $(EQUIV_FIXTURE))),proof)

.PHONY: check-equivalence check-equivalence-reference

check-equivalence:
	python3 scripts/equiv_prove.py --work $(EQUIV_WORK) --timeout $(EQUIV_TIMEOUT) \
	  $(if $(EQUIV_FIXTURE),--fixture $(EQUIV_FIXTURE))

# The committed copies against the tag, which this check needs
check-equivalence-reference:
	python3 scripts/equiv_reference.py --check
