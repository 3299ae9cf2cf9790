# Hand-off views of both revisions at both levels, each configuration in build/handoff/NAME. Extracted
# parasitics, the effective SDC of each mode and the timing reports are the sign-off command's, from the
# configuration's sign-off run in build/signoff/NAME. Where make signoff has not left one, the timing group alone
# is run there.
HANDOFF = rqc_slice rqc rqc_slice_b0 rqc_b0
HANDOFF_LEVEL_rqc_slice = rqc_slice
HANDOFF_LEVEL_rqc = rqc
HANDOFF_LEVEL_rqc_slice_b0 = rqc_slice
HANDOFF_LEVEL_rqc_b0 = rqc
HANDOFF_VIEWS_rqc_slice = slice-final slice-abstract
HANDOFF_VIEWS_rqc = top-final top-abstract
HANDOFF_VIEWS_rqc_slice_b0 = slice-b0
HANDOFF_VIEWS_rqc_b0 = top-b0
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_REPORTS = setup hold max_slew max_capacitance max_fanout max_skew min_period min_pulse_width

.PHONY: handoff $(addprefix handoff-,$(HANDOFF))

handoff: $(addprefix handoff-,$(HANDOFF))

define handoff_rules
build/signoff/$(1)/report.json: build/$(1)/final.gds | $(HANDOFF_VIEWS_$(1))
	mkdir -p $$(@D)
	signoff run signoff/$(1).toml --only timing -j $(SIGNOFF_JOBS) --out $$(@D)

handoff-$(1): build/signoff/$(1)/report.json | $(HANDOFF_VIEWS_$(1))
	rm -rf build/handoff/$(1)
	mkdir -p $(addprefix build/handoff/$(1)/,gds lef lib netlist spef sdc timing)
	cp build/$(1)/final.gds build/handoff/$(1)/gds/$(1).gds
	cp build/$(1)/$(HANDOFF_LEVEL_$(1)).lef build/handoff/$(1)/lef/
	cp $(foreach corner,slow typical fast,build/$(1)/$(HANDOFF_LEVEL_$(1))_$(corner).lib) build/handoff/$(1)/lib/
	cp build/$(1)/final.v build/handoff/$(1)/netlist/$(1).v
	cp $(foreach corner,$(HANDOFF_CORNERS),build/signoff/$(1)/parasitics/$(corner).spef) build/handoff/$(1)/spef/
	$(foreach mode,$(HANDOFF_MODES),cp build/signoff/$(1)/timing/$(mode)/SS/effective.sdc build/handoff/$(1)/sdc/$(mode).sdc$$(newline))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),mkdir -p build/handoff/$(1)/timing/$(mode)_$(corner)$$(newline)))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),cp $(foreach report,$(HANDOFF_REPORTS),build/signoff/$(1)/timing/$(mode)/$(corner)/$(report).rpt) build/handoff/$(1)/timing/$(mode)_$(corner)/$$(newline)))
	openroad -python -exit scripts/pin_order.py build/$(1)/final.odb build/handoff/$(1)/pin_order.csv
	cp build/signoff/$(1)/report.json build/handoff/$(1)/signoff_report.json
endef
$(foreach name,$(HANDOFF),$(eval $(call handoff_rules,$(name))))
