VIEWS := $(B)/views
HANDOFF := $(B)/handoff
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/hce.gds $(VIEWS)/hce.lef $(VIEWS)/hce.v $(VIEWS)/hce_pg.v $(VIEWS)/hce.spef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/hce_$(corner).lib) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/hce_$(mode).sdc)

.PHONY: views views-bad accept accept-bad

views: $(VIEW_FILES)
	@missing=0; for file in $^; do \
	  if test -s $$file; then echo "views: $$file"; else echo "views: FAIL $$file is missing or empty"; missing=1; fi; \
	done; test $$missing -eq 0

$(VIEWS)/hce.gds: $(B)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/hce.lef: $(B)/final.gds flow/views_lef.tcl $(SHARED)
	@mkdir -p $(HANDOFF)
	$(OPENROAD) -log $(HANDOFF)/views_lef.log flow/views_lef.tcl >/dev/null

$(VIEWS)/hce.v $(VIEWS)/hce_pg.v &: $(B)/final.gds flow/views_netlist.tcl $(SHARED)
	@mkdir -p $(HANDOFF)
	$(OPENROAD) -log $(HANDOFF)/views_netlist.log flow/views_netlist.tcl >/dev/null

$(VIEWS)/hce.spef: $(B)/final.gds flow/views_spef.tcl $(SHARED)
	@mkdir -p $(HANDOFF)
	$(OPENROAD) -log $(HANDOFF)/views_spef.log flow/views_spef.tcl >/dev/null

# the timing models are made without the ports' driving cell
$(HANDOFF)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $< > $@
	grep -q '^set_driving_cell' $<
	! grep -q 'set_driving_cell' $@

$(VIEWS)/hce_%.lib: $(VIEWS)/hce.spef $(HANDOFF)/func_model.sdc flow/views_liberty.tcl flow/corners.tcl $(SHARED)
	VIEW_CORNER=$* $(OPENROAD) -log $(HANDOFF)/views_liberty_$*.log flow/views_liberty.tcl >/dev/null

$(VIEWS)/hce_%.sdc: constraints/%.sdc $(B)/final.gds flow/views_sdc.tcl $(SHARED)
	@mkdir -p $(HANDOFF)
	VIEW_MODE=$* $(OPENROAD) -log $(HANDOFF)/views_sdc_$*.log flow/views_sdc.tcl >/dev/null

# the view check must fail on shift constraints that hold the scan enable at 1,
# which leave the scan inputs behind the clock gates untimed
views-bad: $(B)/final.gds
	@mkdir -p $(HANDOFF)
	{ cat constraints/shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(HANDOFF)/shift_held.sdc
	! VIEW_MODE=shift VIEW_SDC=$(HANDOFF)/shift_held.sdc $(OPENROAD) -log $(HANDOFF)/views_sdc_held.log flow/views_sdc.tcl > $(HANDOFF)/views_sdc_held.out 2>&1
	cat $(HANDOFF)/views_sdc_held.log $(HANDOFF)/views_sdc_held.out | grep -q "unconstrained endpoint"

# the abstract and the netlist against the frozen outline and pin list
accept: $(VIEWS)/hce.lef $(VIEWS)/hce.v
	@mkdir -p $(HANDOFF)
	$(OPENROAD) -log $(HANDOFF)/accept.log flow/accept.tcl

# the acceptance must fail on two pins swapped in the pin list and on an
# abstract whose outline is not the frozen one
accept-bad: $(VIEWS)/hce.lef $(VIEWS)/hce.v
	@mkdir -p $(HANDOFF)
	awk -f tests/cases/swap_pins.awk flow/hce.pins > $(HANDOFF)/swapped.pins
	! ACCEPT_PINS=$(HANDOFF)/swapped.pins $(OPENROAD) -log $(HANDOFF)/accept_swapped.log flow/accept.tcl >/dev/null
	grep -qF "FAIL north pin order: s_axis_tdata[7] lies west of s_axis_tdata[8]" $(HANDOFF)/accept_swapped.log
	sed -f tests/cases/wrong_outline.sed $(VIEWS)/hce.lef > $(HANDOFF)/wrong_outline.lef
	! ACCEPT_LEF=$(HANDOFF)/wrong_outline.lef $(OPENROAD) -log $(HANDOFF)/accept_outline.log flow/accept.tcl >/dev/null
	grep -qF "FAIL die 322.560 x 161.280 um" $(HANDOFF)/accept_outline.log
