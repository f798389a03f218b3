# FLAT TIMING AND CLOCK TREE
# One sta session for each level, mode and corner, run in parallel under
# make -j. In the file names, {mode} and {corner} are filled in per session.
# Before the top is routed, TIMING_PARASITICS=partition reads only the
# partitions' SPEF and TIMING_PARASITICS=none reads none, for development
# figures only. FLAT_TIMING_LEVEL=acq_channel times the partition alone.
TIMING_WORK ?= build/timing
TIMING_MODES ?= mode_a mode_b shift
TIMING_CORNERS ?= slow fast
TIMING_PARASITICS ?= spef
CHIP_TIMING_NETLIST ?= build/acq_chip/final.v
CHIP_TIMING_SPEF ?= build/acq_chip/final_{corner}.spef
CHIP_TIMING_SDC ?= constraints/acq_chip/{mode}.sdc
CHANNEL_TIMING_NETLIST ?= build/acq_channel/final.v
CHANNEL_TIMING_SPEF ?= build/acq_channel/final_{corner}.spef
CHANNEL_TIMING_SDC ?= constraints/acq_channel/{mode}.sdc
FLAT_TIMING_LEVEL ?= acq_chip
CLOCK_TREE_LEVELS ?= acq_chip acq_channel

timing_sessions = $(foreach level,$(1),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(level)-$(mode)-$(corner))))
FLAT_SESSIONS = $(call timing_sessions,$(FLAT_TIMING_LEVEL))
CLOCK_SESSIONS = $(call timing_sessions,$(CLOCK_TREE_LEVELS))
FLAT_TARGETS = $(addprefix flat-timing-,$(FLAT_SESSIONS))
CLOCK_TARGETS = $(addprefix clock-tree-,$(CLOCK_SESSIONS))

# $(call timing_session,SCRIPT,FOLDER,LEVEL-MODE-CORNER)
# A session's exit status is not used here: each writes its own PASS or FAIL
# lines, and one that ends without them fails in the summary.
timing_session = mkdir -p $(2) && rm -f $(2)/$(3).result $(2)/$(3).rows && \
  TIMING_WORK=$(2) TIMING_LEVEL=$(word 1,$(subst -, ,$(3))) TIMING_MODE=$(word 2,$(subst -, ,$(3))) \
  TIMING_CORNER=$(word 3,$(subst -, ,$(3))) TIMING_PARASITICS=$(TIMING_PARASITICS) \
  CHIP_TIMING_NETLIST='$(CHIP_TIMING_NETLIST)' CHIP_TIMING_SPEF='$(CHIP_TIMING_SPEF)' \
  CHIP_TIMING_SDC='$(CHIP_TIMING_SDC)' CHANNEL_TIMING_NETLIST='$(CHANNEL_TIMING_NETLIST)' \
  CHANNEL_TIMING_SPEF='$(CHANNEL_TIMING_SPEF)' CHANNEL_TIMING_SDC='$(CHANNEL_TIMING_SDC)' \
  sta -no_splash -exit $(1) > $(2)/$(3).log 2>&1 || true

.PHONY: check-flat-timing check-clock-tree $(FLAT_TARGETS) $(CLOCK_TARGETS)

$(FLAT_TARGETS): flat-timing-%:
	@$(call timing_session,scripts/check_flat_timing.tcl,$(TIMING_WORK)/flat_timing,$*)

$(CLOCK_TARGETS): clock-tree-%:
	@$(call timing_session,scripts/check_clock_tree.tcl,$(TIMING_WORK)/clock_tree,$*)

check-flat-timing: $(FLAT_TARGETS)
	@for session in $(FLAT_SESSIONS); do \
	  cat $(TIMING_WORK)/flat_timing/$$session.result 2> /dev/null || \
	    echo "check_flat_timing: FAIL $$session: no result, see $(TIMING_WORK)/flat_timing/$$session.log"; \
	done > $(TIMING_WORK)/flat_timing.rpt
	@cat $(TIMING_WORK)/flat_timing.rpt
	@! grep -q FAIL $(TIMING_WORK)/flat_timing.rpt

check-clock-tree: $(CLOCK_TARGETS)
	@printf '%-11s %-9s %-7s %-6s %-10s %9s %9s %6s %10s %15s  %s\n' level clock mode corner group \
	  registers insertion skew 'skew limit' 'insertion limit' result > $(TIMING_WORK)/clock_tree.rpt
	@for session in $(CLOCK_SESSIONS); do \
	  cat $(TIMING_WORK)/clock_tree/$$session.rows 2> /dev/null || \
	    echo "check_clock_tree: FAIL $$session: no result, see $(TIMING_WORK)/clock_tree/$$session.log"; \
	done >> $(TIMING_WORK)/clock_tree.rpt
	@cat $(TIMING_WORK)/clock_tree.rpt
	@! grep -q FAIL $(TIMING_WORK)/clock_tree.rpt

# SPEED PROBE
# Mode A of both levels with the sample clock at PROBE_PERIODS, one session a
# level, corner and period, on the final databases. Figures only, no pass or fail.
PROBE_PERIODS ?= 10.0 12.5
PROBE_SESSIONS = $(foreach level,acq_chip acq_channel,$(foreach corner,slow fast,$(foreach period,$(PROBE_PERIODS),$(level)-$(corner)-$(period))))
PROBE_TARGETS = $(addprefix speed-probe-,$(PROBE_SESSIONS))

.PHONY: speed-probe $(PROBE_TARGETS)
speed-probe: $(PROBE_TARGETS)

$(PROBE_TARGETS): speed-probe-%:
	mkdir -p build/speed_probe
	PROBE_LEVEL=$(word 1,$(subst -, ,$*)) PROBE_CORNER=$(word 2,$(subst -, ,$*)) \
	  PROBE_PERIOD=$(word 3,$(subst -, ,$*)) openroad -no_init -threads 2 -exit \
	  scripts/speed_probe.tcl > build/speed_probe/$*.log 2>&1
