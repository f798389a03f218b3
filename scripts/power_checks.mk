# IDLE POWER AND PARTITION OUTLINE
POWER_WORK ?= build/checks
.PHONY: check-idle-power check-outline

# Idle against full-load standard-cell power on the final netlists at the
# typical corner, once for each adc_dclk period in POWER_PERIODS (ns), with
# the bench at that rate behind a POWER_MIRROR_HZ mirror. Without top
# parasitics (POWER_TOP_SPEF empty) the result is for development only.
# POWER_FIXTURE adds a module power_fixture to the simulation, such as the
# stuck-open clock gates in tests/fixtures/power.
POWER_TOP_NETLIST ?= build/acq_chip/final.v
POWER_TOP_SPEF ?= build/acq_chip/final_typ.spef
POWER_PARTITION_NETLIST ?= build/acq_channel/final.v
POWER_PARTITION_SPEF ?= build/acq_channel/final_typ.spef
POWER_FIXTURE ?=
# POWER_BREAKDOWN=1 also writes each window's power by level, unit and class
POWER_BREAKDOWN ?=
POWER_PERIODS ?= 10 12.5
POWER_MIRROR_HZ ?= 4000

# LIMITS BY RATE
# The release 2.2 bars hold at 80 MHz in absolute terms as well.
POWER_LIMITS_10 = --limit 15
POWER_LIMITS_12.5 = --limit 15 --max-workload-mw 79.2 --max-idle-mw 9.66

POWER_RUN = $(POWER_WORK)/idle_power$(if $(POWER_FIXTURE),_$(basename $(notdir $(POWER_FIXTURE))))

# $(call idle_power,PERIOD): one rate, its last line added to the summary
idle_power = echo "=== idle_power at $(1) ns"; \
  scripts/check_idle_power.sh --netlist $(POWER_TOP_NETLIST) --netlist $(POWER_PARTITION_NETLIST) \
    --partition-spef $(POWER_PARTITION_SPEF) \
    $(if $(POWER_TOP_SPEF),--spef $(POWER_TOP_SPEF),--no-top-parasitics) \
    $(if $(POWER_FIXTURE),--fixture $(POWER_FIXTURE)) $(if $(POWER_BREAKDOWN),--breakdown) \
    --adc-period $(1) --bench-arg +adc_period_ns=$(1) --bench-arg +mirror_hz=$(POWER_MIRROR_HZ) \
    $(or $(POWER_LIMITS_$(1)),--limit 15) --build $(POWER_RUN)/obj --work $(POWER_RUN)/$(1)ns \
    > $(POWER_RUN)/$(1)ns.log 2>&1 || status=1; \
  cat $(POWER_RUN)/$(1)ns.log; tail -1 $(POWER_RUN)/$(1)ns.log >> $(POWER_RUN)/summary.txt;

check-idle-power:
	@mkdir -p $(POWER_RUN); : > $(POWER_RUN)/summary.txt; status=0; \
	$(foreach period,$(POWER_PERIODS),$(call idle_power,$(period))) \
	echo "=== idle_power summary"; cat $(POWER_RUN)/summary.txt; \
	[ -s $(POWER_RUN)/summary.txt ] && exit $$status

# Outline and utilization of the routed partition. OUTLINE_FIXTURE names a
# Tcl file that alters the database after it is read.
OUTLINE_DB ?= build/acq_channel/final.odb
OUTLINE_FIXTURE ?=

check-outline:
	OUTLINE_DB=$(OUTLINE_DB) OUTLINE_FIXTURE=$(OUTLINE_FIXTURE) \
	  openroad -no_init -threads 1 -exit scripts/check_outline.tcl
