.PHONY: acq_chip-cts acq_chip-route acq_chip-eco acq_chip-final acq_chip-views

acq_chip-cts: acq_chip-place
	$(call tcl_stage,acq_chip,cts,$(CHIP_SDC),flow/acq_chip/clock_balance.tcl build/acq_chip/place.odb)

acq_chip-route: acq_chip-cts
	$(call tcl_stage,acq_chip,route,$(CHIP_SDC),flow/acq_chip/layer_rc.tcl build/acq_chip/cts.odb)

# Timing measured on the extracted routed database, and its last misses fixed
acq_chip-eco: acq_chip-route
	$(call tcl_stage,acq_chip,eco,$(CHIP_SDC),build/acq_chip/route.odb)

acq_chip-final: acq_chip-eco
	$(call tcl_stage,acq_chip,final,$(CHIP_SDC),build/acq_chip/eco.odb build/acq_channel/final.gds)

# The chip's GDS with the top's metal and active fill and the seal ring
.PHONY: acq_chip-gds
acq_chip-gds: acq_chip-final
	$(MAKE) acq_chip-fill
