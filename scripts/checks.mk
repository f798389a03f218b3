# OWN CHECKS
# Each target fails when its check fails or cannot run.
CHECK_WORK ?= build/checks

.PHONY: check-reset-x check-mux-switch check-scan-shift check-liberty-views

# FOUR-STATE RESET
# Chip and partition from the RTL, or from the netlists listed here (the chip's
# and the partition's).
RESET_NETLISTS ?=

check-reset-x:
	scripts/check_reset_x.sh --work $(CHECK_WORK)/reset_x $(addprefix --netlist ,$(RESET_NETLISTS))

# MUX SWITCH
# Without netlists the clock unit is synthesized on its own. Every SDF file
# listed adds a delay-annotated run of the same netlists.
MUX_NETLISTS ?=
MUX_TOP ?= acq_clocks
MUX_SDF ?=
MUX_SOURCE = $(if $(MUX_NETLISTS),$(addprefix --netlist ,$(MUX_NETLISTS)),--synth)

check-mux-switch:
	scripts/check_mux_switch.sh --rtl --top $(MUX_TOP) --work $(CHECK_WORK)/mux_switch_rtl
	scripts/check_mux_switch.sh $(MUX_SOURCE) --top $(MUX_TOP) --work $(CHECK_WORK)/mux_switch
	status=0; \
	for sdf in $(MUX_SDF); do \
	  scripts/check_mux_switch.sh $(MUX_SOURCE) --top $(MUX_TOP) --sdf $$sdf \
	    --work $(CHECK_WORK)/mux_switch_$$(basename $$sdf .sdf) || status=1; \
	done; \
	exit $$status

# SCAN SHIFT
# The netlists are written from the scan-inserted databases. The chip's run
# needs both, since its chains 0 to 3 pass through the partitions.
SCAN_WORK = $(CHECK_WORK)/scan_shift
CHANNEL_SCAN_DB ?= build/acq_channel/place.odb
CHIP_SCAN_DB ?= build/acq_chip/place.odb
SCAN_LEVELS ?= acq_channel

$(SCAN_WORK)/acq_channel.v: $(CHANNEL_SCAN_DB)
$(SCAN_WORK)/acq_chip.v: $(CHIP_SCAN_DB)
$(SCAN_WORK)/%.v:
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(firstword $^) $@.tmp > $@.tcl
	openroad -no_init -threads 1 -exit $@.tcl > $@.log 2>&1
	mv $@.tmp $@

check-scan-shift: $(SCAN_WORK)/acq_channel.v $(if $(filter acq_chip,$(SCAN_LEVELS)),$(SCAN_WORK)/acq_chip.v)
	scripts/check_scan_shift.sh --netlist $(SCAN_WORK)/acq_channel.v --chains 1 --work $(SCAN_WORK)/acq_channel
ifneq ($(filter acq_chip,$(SCAN_LEVELS)),)
	scripts/check_scan_shift.sh --netlist $(SCAN_WORK)/acq_chip.v --netlist $(SCAN_WORK)/acq_channel.v \
	  --top acq_chip --chains 6 --work $(SCAN_WORK)/acq_chip
endif

# HAND-OFF TIMING VIEWS
# Every Liberty view in build/handoff (make handoff runs the same check): no arc
# related to its own pin, no value that is not finite or beyond 1,000 ns.
# tests/fixtures/handoff/self_timed_arc.lib is a bad input that it fails.
LIBERTY_VIEWS ?= $(sort $(wildcard build/handoff/*/*.lib))

check-liberty-views:
	@test -n "$(LIBERTY_VIEWS)" || (echo "check-liberty-views: no view in build/handoff; run make handoff"; exit 1)
	python3 scripts/check_liberty_view.py $(LIBERTY_VIEWS)
