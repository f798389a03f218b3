# METAL-ONLY CHANGE
# Release 1.3 is release 1.2's chip changed in metal only. The RTL and test change is
# eco/lock_lost/source.patch, applied to a copy of the sources in build/eco/source. The
# base is a build of tag v1.2 in a checkout of its own (make eco-base-build), or any other
# build of release 1.2's flow named by ECO_BASE, and must equal the SHA-256 figures that
# release 1.2 recorded.
ECO_NAME = lock_lost
ECO_DIR = eco/$(ECO_NAME)
ECO_BUILD = build/eco
ECO_TAG = v1.2
ECO_TAG_COMMIT = 13251bf # the commit of tag v1.2, in case a checkout lacks the tag
ECO_BASE_TREE = $(ECO_BUILD)/$(ECO_TAG)
ECO_BASE ?= $(ECO_BASE_TREE)/build
ECO_SOURCE = $(ECO_BUILD)/source
ECO_BASE_DIGEST = runs/release-1.2-base.sha256
ECO_SOURCES = rtl model tb design.json

.PHONY: eco eco-source eco-synth eco-base eco-chip eco-fill eco-masks eco-base-build signoff-eco

eco: eco-masks

# Release 1.2 rebuilt from its tag, then the change and sign-off of release 1.3
signoff-eco: eco-base-build
	$(MAKE) eco ECO_BASE=$(ECO_BASE_TREE)/build
	ECO_BASE=$(ECO_BASE_TREE)/build bash scripts/signoff_eco.sh

eco-base-build:
	rm -rf $(ECO_BASE_TREE)
	git clone --quiet . $(ECO_BASE_TREE)
	git -C $(ECO_BASE_TREE) checkout --quiet $(ECO_TAG_COMMIT)
	test -z "$$(git tag --list $(ECO_TAG))" || test "$$(git rev-parse $(ECO_TAG)^{commit})" = "$$(git -C $(ECO_BASE_TREE) rev-parse HEAD)"
	$(MAKE) -C $(ECO_BASE_TREE) handoff THREADS=$(THREADS)

# PATCHED SOURCES
# build/eco/design.json names the copies; the specification is the checkout's own.
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_SOURCES) $(ECO_SOURCE)/
	patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_DIR)/source.patch
	python3 scripts/eco_design.py $(ECO_SOURCE) > $(ECO_BUILD)/design.json.tmp
	mv $(ECO_BUILD)/design.json.tmp $(ECO_BUILD)/design.json

# SYNTHESIS OF THE NEW RTL
# The base's synthesis settings on the patched sources: the netlist that the patch is
# derived from and that equivalence compares the changed layout with.
ECO_SYNTH_WORK = $(abspath $(ECO_BUILD)/orfs)
ECO_SYNTH_NETLIST = $(ECO_SYNTH_WORK)/results/ihp-sg13g2/acq_chip/base/1_2_yosys.v
eco-synth: eco-source
	rm -rf $(ECO_SYNTH_WORK)
	mkdir -p $(ECO_BUILD)/acq_chip
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/acq_chip/config.mk) WORK_HOME=$(ECO_SYNTH_WORK) \
	  NUM_CORES=$(THREADS) SDC_FILE=$(abspath $(CHIP_SDC)) \
	  VERILOG_FILES="$(addprefix $(abspath $(ECO_SOURCE))/,$(CHIP_RTL))" $(ECO_SYNTH_NETLIST) \
	  > $(ECO_BUILD)/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth.log; exit 1)
	cp $(ECO_SYNTH_NETLIST) $(ECO_BUILD)/acq_chip/synth.v

# BASE
# Nothing runs on a base that differs from release 1.2's recorded figures. The files that
# sign-off reads are copied, so that ECO_BASE may be a folder outside this checkout.
eco-base:
	python3 scripts/base_digest.py check $(ECO_BASE) $(ECO_BASE_DIGEST)
	rm -rf $(ECO_BUILD)/base
	mkdir -p $(ECO_BUILD)/base/acq_chip $(ECO_BUILD)/base/acq_channel
	cp $(ECO_BASE)/acq_chip/final.odb $(ECO_BASE)/acq_chip/final.gds $(ECO_BUILD)/base/acq_chip/
	cp $(ECO_BASE)/acq_channel/final.gds $(ECO_BUILD)/base/acq_channel/
	cp -r $(ECO_BASE)/acq_channel/views $(ECO_BUILD)/base/acq_channel/

# THE CHANGE
eco-chip: eco-base eco-synth
	mkdir -p $(ECO_BUILD)/acq_chip
	ECO_BASE_DB=$(ECO_BUILD)/base/acq_chip/final.odb ECO_PATCH=$(ECO_DIR)/patch.txt \
	  ECO_OUT=$(ECO_BUILD)/acq_chip ECO_PARTITION_GDS=$(ECO_BUILD)/base/acq_channel/final.gds \
	  PARTITION_VIEWS=$(ECO_BUILD)/base/acq_channel/views FLOW_SDC=$(CHIP_SDC) \
	  openroad -no_init -threads $(THREADS) -exit flow/acq_chip/eco_metal.tcl \
	  > $(ECO_BUILD)/eco.log 2>&1 || (tail -30 $(ECO_BUILD)/eco.log; exit 1)
	grep -E 'FLW-01(37|40)|^eco: worst' $(ECO_BUILD)/eco.log

# The fill step of the base on the changed stream: its metal fill follows the new routes,
# and the mask change list below shows that nothing under Metal1 moved.
eco-fill: eco-chip
	$(MAKE) acq_chip-fill FILL_IN=$(ECO_BUILD)/acq_chip/final_nofill.gds FILL_OUT=$(ECO_BUILD)/acq_chip/final.gds

# MASK CHANGE LIST
# A bad input: make eco-masks-bad writes release 1.2's GDS with one cell moved by a site.
eco-masks: eco-fill
	$(PYTHON_EXE) scripts/mask_changes.py $(ECO_BUILD)/base/acq_chip/final.gds $(ECO_BUILD)/acq_chip/final.gds \
	  --threads $(THREADS) --out $(ECO_BUILD)/mask_changes.txt

.PHONY: eco-masks-bad
eco-masks-bad:
	$(PYTHON_EXE) scripts/mask_changes.py --shift-cell $(ECO_BUILD)/base/acq_chip/final.gds $(ECO_BUILD)/shifted.gds
	! $(PYTHON_EXE) scripts/mask_changes.py $(ECO_BUILD)/base/acq_chip/final.gds $(ECO_BUILD)/shifted.gds \
	  --threads $(THREADS) --out $(ECO_BUILD)/mask_changes_bad.txt
