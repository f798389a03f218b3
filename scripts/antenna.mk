# STRICTER ANTENNA READING
# The kit's antenna deck, like sign-off's antenna check, credits a gate with the
# diffusion of a driver on its net even where only a higher metal joins that driver,
# so a long lower-metal wire at a gate can be etched with no diode on it and still
# pass. A copy of the kit's deck, made here at run time, gives no gate that credit
# and counts each gate's cumulative metal ratio against the limit of 200
# (runs/antenna-strict.rst). Each edit must be seen in the copy, and every marker
# fails the check. The chip's unfilled GDS holds the partitions and SRAMs; fill
# joins no gate.
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= build/acq_chip/final_nofill.gds
ANTENNA_TOP ?= acq_chip
ANTENNA_WORK ?= build/checks/antenna_strict

.PHONY: check-antenna-strict
check-antenna-strict:
	mkdir -p $(ANTENNA_WORK)
	rm -f $(ANTENNA_WORK)/antenna.lyrdb $(ANTENNA_WORK)/strict.drc
	test -s $(ANTENNA_GDS)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)'|" $(KIT_DRC)/antenna.drc > $(ANTENNA_WORK)/strict.drc
	! grep -q 'area(d) > 0.16 ? 1 : 0' $(ANTENNA_WORK)/strict.drc
	grep -q '{ "d" => diode, var =>' $(ANTENNA_WORK)/strict.drc
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_WORK)/strict.drc
	grep -q "^ *script_dir = '$(KIT_DRC)'" $(ANTENNA_WORK)/strict.drc
	klayout -b -r $(abspath $(ANTENNA_WORK))/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=$(ANTENNA_TOP) -rd report=$(abspath $(ANTENNA_WORK))/antenna.lyrdb \
	  > $(ANTENNA_WORK)/antenna.log 2>&1
	$(PYTHON_EXE) scripts/lyrdb_markers.py $(ANTENNA_WORK)/antenna.lyrdb
