THREADS ?= 8
export THREADS

CHANNEL_SDC ?= constraints/acq_channel/flow.sdc
CHIP_SDC ?= constraints/acq_chip/flow.sdc
CHANNEL_RTL ?= $(shell jq -r '.files[]' designs/acq_channel.json)
CHIP_RTL ?= $(shell jq -r '.files[]' design.json)

RUN_STAGE = flow/run_stage.sh
COMMON_TCL = $(sort $(wildcard flow/common/*.tcl))

# $(call tcl_stage,LEVEL,STAGE,SDC,INPUTS)
# The stage's inputs include every constraint file of its level, since the
# flow SDC sources the others.
tcl_stage = FLOW_SDC=$(3) $(RUN_STAGE) $(1) $(2) flow/$(1)/$(2).tcl flow/$(1)/settings.tcl \
  $(COMMON_TCL) $(sort $(wildcard $(dir $(3))*.sdc)) $(4)

.PHONY: all test ci-flow clean signoff handoff
.PHONY: acq_channel-synth acq_channel-floorplan acq_channel-pdn acq_channel-global_place
.PHONY: acq_channel-place acq_channel-abstract acq_channel-check
.PHONY: acq_chip-synth acq_chip-floorplan acq_chip-pdn acq_chip-global_place acq_chip-place
.PHONY: acq_chip-check

# The hand-off views of both levels
all: handoff

handoff: acq_chip-gds
	HANDOFF_LEVEL=acq_channel openroad -no_init -threads $(THREADS) -exit scripts/handoff.tcl
	HANDOFF_LEVEL=acq_chip openroad -no_init -threads $(THREADS) -exit scripts/handoff.tcl
	PINOUT_DB=build/acq_chip/final.odb PINOUT_OUT=build/handoff/pinout.rst openroad -no_init -exit scripts/pinout.tcl && cp build/handoff/pinout.rst doc/pinout.rst

# Both levels from a clean checkout to GDS, then sign-off and the own checks
signoff: handoff
	bash scripts/signoff_all.sh

# The test command of the README, run by CI
test:
	bash scripts/ci.sh

# CI: the partition through global placement, then its floorplan and scan check
ci-flow: acq_channel-global_place
	FLOW_LEVEL=acq_channel CHECK_DB=build/acq_channel/global_place.odb \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# ACQ_CHANNEL
acq_channel-synth:
	VERILOG_FILES="$(abspath $(CHANNEL_RTL))" FLOW_SDC=$(CHANNEL_SDC) $(RUN_STAGE) acq_channel synth \
	  flow/common/synth.mk flow/acq_channel/config.mk flow/acq_channel/settings.tcl $(COMMON_TCL) \
	  $(CHANNEL_RTL) $(CHANNEL_SDC)

acq_channel-floorplan: acq_channel-synth
	$(call tcl_stage,acq_channel,floorplan,$(CHANNEL_SDC),build/acq_channel/synth.odb build/acq_channel/synth.v)

acq_channel-pdn: acq_channel-floorplan
	$(call tcl_stage,acq_channel,pdn,$(CHANNEL_SDC),build/acq_channel/floorplan.odb)

acq_channel-global_place: acq_channel-pdn
	$(call tcl_stage,acq_channel,global_place,$(CHANNEL_SDC),build/acq_channel/pdn.odb)

acq_channel-place: acq_channel-global_place
	$(call tcl_stage,acq_channel,place,$(CHANNEL_SDC),build/acq_channel/global_place.odb)

acq_channel-abstract: acq_channel-place
	$(call tcl_stage,acq_channel,abstract,$(CHANNEL_SDC),build/acq_channel/place.odb)

acq_channel-check: acq_channel-place
	FLOW_LEVEL=acq_channel CHECK_DB=build/acq_channel/place.odb \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# Partition stages after placement
include flow/acq_channel/back.mk

# ACQ_CHIP
# The top is built on the routed partition's abstract, the LEF that sign-off compares the
# layout with. CI synthesizes it on the placed abstract instead (CHIP_PARTITION=abstract),
# whose outline and pins are the same, so that it needs no routed partition.
CHIP_PARTITION ?= views
CHIP_PARTITION_DIR = $(if $(filter abstract,$(CHIP_PARTITION)),build/acq_channel,build/acq_channel/views)
acq_chip-synth: acq_channel-$(CHIP_PARTITION)
	PARTITION_VIEWS=$(CHIP_PARTITION_DIR) VERILOG_FILES="$(abspath $(CHIP_RTL))" FLOW_SDC=$(CHIP_SDC) \
	  $(RUN_STAGE) acq_chip synth \
	  flow/common/synth.mk flow/acq_chip/config.mk flow/acq_chip/synth_canonicalize.tcl \
	  flow/acq_chip/settings.tcl $(COMMON_TCL) \
	  $(CHIP_RTL) $(CHIP_SDC) $(CHIP_PARTITION_DIR)/acq_channel.lef

# From the floorplan on, the top is timed with the routed partition's views.
acq_chip-floorplan: acq_chip-synth acq_channel-views
	$(call tcl_stage,acq_chip,floorplan,$(CHIP_SDC),flow/acq_chip/pad_neighbours.tcl \
	  build/acq_chip/synth.odb build/acq_chip/synth.v \
	  $(foreach corner,slow fast,build/acq_channel/views/acq_channel_$(corner).lib))

acq_chip-pdn: acq_chip-floorplan
	$(call tcl_stage,acq_chip,pdn,$(CHIP_SDC),build/acq_chip/floorplan.odb)

acq_chip-global_place: acq_chip-pdn
	$(call tcl_stage,acq_chip,global_place,$(CHIP_SDC),flow/acq_chip/pad_neighbours.tcl \
	  build/acq_chip/pdn.odb)

acq_chip-place: acq_chip-global_place
	$(call tcl_stage,acq_chip,place,$(CHIP_SDC),build/acq_chip/global_place.odb)

acq_chip-check: acq_chip-place
	FLOW_LEVEL=acq_chip CHECK_DB=build/acq_chip/place.odb \
	  openroad -no_init -threads $(THREADS) -exit scripts/check_floorplan.tcl

# Top stages after placement
include flow/acq_chip/back.mk

clean:
	rm -rf build/acq_channel build/acq_chip

# The project's own checks
-include scripts/checks.mk
include scripts/timing_checks.mk
include scripts/power_checks.mk
include scripts/bench_rates.mk
include scripts/fill.mk
include scripts/antenna.mk
include scripts/equiv.mk

# Two builds of one commit compared stage by stage: make compare-builds OTHER_BUILD=folder
.PHONY: compare-builds
compare-builds:
	test -n "$(OTHER_BUILD)" || (echo "compare-builds: set OTHER_BUILD to the other build folder"; exit 1)
	python3 scripts/compare_builds.py build $(OTHER_BUILD) $(if $(COMPARE_LEVELS),--levels $(COMPARE_LEVELS))

# Release pictures of both levels from their final databases and unfilled GDS, into runs/
.PHONY: pictures
PICTURE_WORK = build/pictures
pictures:
	for level in acq_channel acq_chip; do \
	  gds=build/$$level/final.gds; \
	  if [ $$level = acq_chip ]; then gds=build/acq_chip/final_nofill.gds; fi; \
	  PICTURE_DB=build/$$level/final.odb PICTURE_LEVEL=$$level PICTURE_OUT=$(PICTURE_WORK) \
	    openroad -no_init -exit scripts/picture_data.tcl || exit 1; \
	  klayout -zz -r scripts/release_pictures.py -rd gds=$$gds -rd top=$$level \
	    -rd classes=$(PICTURE_WORK)/$${level}_classes.txt -rd density=$(PICTURE_WORK)/$${level}_density.txt \
	    -rd routed=runs/$${level}_routed.png -rd placed=runs/$${level}_density.png || exit 1; \
	done

# Per-layer wire RC for the top's global-route estimate, fitted to a routed build's
# extraction (build/acq_chip/final.odb and final_typ.spef): make layer-rc LAYER_RC_SOURCE="..."
.PHONY: layer-rc
layer-rc:
	mkdir -p build/layer_rc
	echo 'read_db build/acq_chip/final.odb' > build/layer_rc/write_def.tcl
	echo 'write_def build/layer_rc/acq_chip_final.def' >> build/layer_rc/write_def.tcl
	openroad -no_init -exit build/layer_rc/write_def.tcl > build/layer_rc/write_def.log 2>&1
	python3 scripts/fit_layer_rc.py build/layer_rc/acq_chip_final.def build/acq_chip/final_typ.spef \
	  flow/acq_chip/layer_rc.tcl --source "$(LAYER_RC_SOURCE)"
