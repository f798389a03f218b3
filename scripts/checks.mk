# OWN CHECKS
# Each target fails when its check fails or cannot run.
CHECK_WORK ?= build/checks

.PHONY: check-reset-x check-mux-switch check-scan-shift check-liberty-views check-synchronizers

# FOUR-STATE RESET
# Chip and partition from the RTL, or from the netlists listed here (the chip's
# and the partition's).
RESET_NETLISTS ?=

check-reset-x:
	scripts/check_reset_x.sh --work $(CHECK_WORK)/reset_x $(addprefix --netlist ,$(RESET_NETLISTS))

# MUX SWITCH
# Every rate in MUX_PERIODS (adc_dclk in ns) runs the RTL, the netlists
# without delays and the netlists with each SDF file listed. Without
# netlists the clock unit is synthesized on its own. MUX_FIXTURE adds a
# module mux_fixture to every run, such as tests/fixtures/mux/late_rise.sv.
MUX_NETLISTS ?=
MUX_TOP ?= acq_clocks
MUX_SDF ?=
MUX_PERIODS ?= 12.5 10
MUX_FIXTURE ?=
# Each SDF run of the chip takes about 1,200 s on a loaded machine, beyond the
# script's own 900 s.
MUX_TIMEOUT ?= 2700
MUX_SOURCE = $(if $(MUX_NETLISTS),$(addprefix --netlist ,$(MUX_NETLISTS)),--synth)
MUX_WORK = $(CHECK_WORK)/mux_switch$(if $(MUX_FIXTURE),_$(basename $(notdir $(MUX_FIXTURE))))

check-mux-switch:
	@mkdir -p $(MUX_WORK); : > $(MUX_WORK)/summary.txt; \
	for period in $(MUX_PERIODS); do \
	  for run in rtl zero_delay $(MUX_SDF); do \
	    case $$run in \
	      rtl) source=--rtl; label="RTL"; work=rtl ;; \
	      zero_delay) source="$(MUX_SOURCE)"; label="netlist, zero delay"; work=zero_delay ;; \
	      *) source="$(MUX_SOURCE) --sdf $$run"; label="netlist, SDF $$(basename $$run)"; \
	        work=$$(basename $$run .sdf) ;; \
	    esac; \
	    work=$(MUX_WORK)/$${period}ns_$$work; \
	    echo "=== mux_switch at $$period ns: $$label"; \
	    scripts/check_mux_switch.sh $$source --top $(MUX_TOP) --adc-period $$period \
	      $(if $(MUX_FIXTURE),--fixture $(MUX_FIXTURE)) --timeout $(MUX_TIMEOUT) --work $$work > $$work.log 2>&1; \
	    status=$$?; \
	    grep '^mux_switch: FAIL at' $$work.log | head -3; \
	    grep '^mux_switch: [0-9]* requests\|min high\|handover' $$work.log; \
	    verdict=$$(tail -1 $$work.log); \
	    [ $$status -eq 0 ] && verdict="PASS" || verdict="FAIL $${verdict#check_mux_switch: FAIL }"; \
	    echo "$$period ns, $$label: $$verdict" | tee -a $(MUX_WORK)/summary.txt; \
	  done; \
	done; \
	echo "=== mux_switch summary"; cat $(MUX_WORK)/summary.txt; \
	[ -s $(MUX_WORK)/summary.txt ] && ! grep -q ': FAIL' $(MUX_WORK)/summary.txt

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

# CHIP BENCH RUNS WITH THE TABLE MONITOR
# Short line times and resets against the edge table, on the RTL and, with
# TOP_RUNS_NETLIST, on the chip's netlist as well.
TOP_RUNS_NETLIST ?=
TOP_RUNS_JOBS ?= 3

.PHONY: check-top-runs

check-top-runs:
	scripts/check_top_runs.sh --work $(CHECK_WORK)/top_runs --jobs $(TOP_RUNS_JOBS) \
	  $(if $(TOP_RUNS_NETLIST),--chip-netlist $(TOP_RUNS_NETLIST))

# SYNCHRONIZERS OUTSIDE THE WRAPPERS
# The floorplan check's rule on its own, for any stage's database of each level
# (synth in CI, final in make signoff). SYNC_FIXTURE edits each database first,
# such as tests/fixtures/synchronizers/plain_reset_sample.tcl, and must fail.
SYNC_LEVELS ?= acq_channel acq_chip
SYNC_STAGE ?= synth
SYNC_FIXTURE ?=

check-synchronizers:
	@mkdir -p $(CHECK_WORK)/synchronizers; status=0; for level in $(SYNC_LEVELS); do \
	  log=$(CHECK_WORK)/synchronizers/$$level.log; \
	  test -s build/$$level/$(SYNC_STAGE).odb || { echo "check-synchronizers: no build/$$level/$(SYNC_STAGE).odb"; status=1; continue; }; \
	  FLOW_LEVEL=$$level CHECK_DB=build/$$level/$(SYNC_STAGE).odb CHECK_FIXTURE=$(SYNC_FIXTURE) \
	    openroad -no_init -exit scripts/check_synchronizers.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(Bad input|FAIL|SYNCHRONIZER CHECK|Error|\[ERROR)' $$log; \
	  grep -q '^SYNCHRONIZER CHECK PASS' $$log || status=1; \
	done; exit $$status

# PAD RING
# The kit's main and extra rule decks on the chip's pad ring, cut out of the filled GDS
# side by side; sign-off's drc reads no cut inside a pad. PAD_RING_FIXTURE names a
# row of the kit's I/O cells, left to right, that tests/fixtures/pad_ring/make_row.py
# lays out instead, and the check then runs on that row as a whole.
PAD_RING_GDS ?= build/acq_chip/final.gds
PAD_RING_TOP ?= acq_chip
PAD_RING_JOBS ?= 4
PAD_RING_THREADS ?= 2
PAD_RING_FIXTURE ?=
PAD_RING_WORK ?= $(CHECK_WORK)/pad_ring$(if $(PAD_RING_FIXTURE),_$(PAD_RING_NAME))
PAD_RING_NAME ?= fixture

.PHONY: check-pad-ring

check-pad-ring:
ifeq ($(PAD_RING_FIXTURE),)
	scripts/check_pad_ring.sh --gds $(PAD_RING_GDS) --top $(PAD_RING_TOP) --work $(PAD_RING_WORK) \
	  --jobs $(PAD_RING_JOBS) --threads $(PAD_RING_THREADS)
else
	mkdir -p $(PAD_RING_WORK)
	$${PYTHON_EXE:-python3} tests/fixtures/pad_ring/make_row.py $(PAD_RING_WORK).gds pad_row $(PAD_RING_FIXTURE)
	scripts/check_pad_ring.sh --gds $(PAD_RING_WORK).gds --top pad_row --work $(PAD_RING_WORK) --whole \
	  --jobs $(PAD_RING_JOBS) --threads $(PAD_RING_THREADS)
endif
