NUM_DICT ?= 3
THREADS ?= 8
# detailed routing runs alone on the machine's 15 cores, one left free
ROUTE_THREADS ?= 14
# the round whose routed database is finished and streamed: the threshold
# swap after the repair stage
LAST_ECO ?= vt
BUILD_DIR ?= build/hce
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init -threads $(THREADS)
export NUM_DICT THREADS BUILD_DIR RTL_FILES LAST_ECO

.DELETE_ON_ERROR:

B := $(BUILD_DIR)
SHARED := flow/setup.tcl

.PHONY: release-figures clock-slew clock-leaves hold-classes paths all synth floorplan pdn scan place cts grt route eco vt eco2 eco-bad gds signoff early count image image-route image-clock check-floorplan check-floorplan-bad scan-sim scan-sim-bad xprop xprop-bad check-final check-final-bad model clean FORCE
all: gds

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
scan: $(B)/scan.odb
place: $(B)/place.odb
cts: $(B)/cts.odb
grt: $(B)/grt.odb
route: $(B)/route.odb
eco: $(B)/eco.odb
vt: $(B)/vt.odb
eco2: $(B)/eco2.odb
gds: $(B)/final.gds

# a stage reruns when the content of its inputs changes, not their dates: its
# key holds their digests and is rewritten only when they differ.
define key
	@mkdir -p $(B)
	@{ sha1sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(B)/synth.key: $(RTL_FILES) flow/synth.tcl $(SHARED) FORCE
	$(call key,NUM_DICT=$(NUM_DICT))
$(B)/synth.v: $(B)/synth.key
	$(YOSYS) -q -l $(B)/synth.log -c flow/synth.tcl >/dev/null

$(B)/floorplan.key: $(B)/synth.v flow/floorplan.tcl flow/hce.pins $(SHARED) FORCE
	$(call key,NUM_DICT=$(NUM_DICT))
$(B)/floorplan.odb: $(B)/floorplan.key
	$(OPENROAD) -log $(B)/floorplan.log flow/floorplan.tcl >/dev/null

$(B)/pdn.key: $(B)/floorplan.odb flow/pdn.tcl $(SHARED) FORCE
	$(call key)
$(B)/pdn.odb: $(B)/pdn.key
	$(OPENROAD) -log $(B)/pdn.log flow/pdn.tcl >/dev/null

$(B)/scan.key: $(B)/pdn.odb flow/scan.tcl $(SHARED) FORCE
	$(call key)
$(B)/scan.odb: $(B)/scan.key
	$(OPENROAD) -log $(B)/scan.log flow/scan.tcl >/dev/null

$(B)/place.key: $(B)/scan.odb flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl constraints/func.sdc $(SHARED) FORCE
	$(call key)
$(B)/place.odb: $(B)/place.key
	$(OPENROAD) -log $(B)/place.log flow/place.tcl >/dev/null

LATE := flow/corners.tcl flow/report_timing.tcl flow/clock_report.tcl constraints/func.sdc $(SHARED)

$(B)/cts.key: $(B)/place.odb flow/cts.tcl flow/scan_order.tcl $(LATE) FORCE
	$(call key)
$(B)/cts.odb: $(B)/cts.key
	$(OPENROAD) -log $(B)/cts.log flow/cts.tcl >/dev/null

$(B)/grt.key: $(B)/cts.odb flow/grt.tcl flow/nets.tcl $(LATE) FORCE
	$(call key)
$(B)/grt.odb: $(B)/grt.key
	$(OPENROAD) -log $(B)/grt.log flow/grt.tcl >/dev/null

$(B)/route.key: $(B)/grt.odb flow/route.tcl $(LATE) FORCE
	$(call key)
$(B)/route.odb: $(B)/route.key
	THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(B)/route.log flow/route.tcl >/dev/null

# repair on extracted parasitics, with the touched nets routed again
ECO_SCRIPTS := flow/eco.tcl flow/eco_second.tcl flow/eco_shift.tcl flow/repair.tcl flow/nets.tcl flow/spef_subset.py
$(B)/eco_place.key: $(B)/route.odb $(ECO_SCRIPTS) $(LATE) FORCE
	$(call key)
$(B)/eco_place.odb: $(B)/eco_place.key
	$(OPENROAD) -log $(B)/eco_place.log flow/eco.tcl > $(B)/eco_place.out 2>&1
	$(OPENROAD) -log $(B)/eco_second.log flow/eco_second.tcl > $(B)/eco_second.out 2>&1
	$(OPENROAD) -log $(B)/eco_shift.log flow/eco_shift.tcl > $(B)/eco_shift.out 2>&1

$(B)/eco.key: $(B)/eco_place.odb flow/eco_route.tcl $(LATE) FORCE
	$(call key)
$(B)/eco.odb: $(B)/eco.key
	THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(B)/eco.log flow/eco_route.tcl > $(B)/eco.out 2>&1

# a second round, on the first round's routed database
$(B)/eco2_place.key: $(B)/eco.odb $(ECO_SCRIPTS) $(LATE) FORCE
	$(call key)
$(B)/eco2_place.odb: $(B)/eco2_place.key
	ECO_IN=eco ECO_OUT=eco2 $(OPENROAD) -log $(B)/eco2_place.log flow/eco.tcl > $(B)/eco2_place.out 2>&1
	ECO_OUT=eco2 $(OPENROAD) -log $(B)/eco2_second.log flow/eco_second.tcl > $(B)/eco2_second.out 2>&1
	ECO_OUT=eco2 $(OPENROAD) -log $(B)/eco2_shift.log flow/eco_shift.tcl > $(B)/eco2_shift.out 2>&1

$(B)/eco2.key: $(B)/eco2_place.odb flow/eco_route.tcl $(LATE) FORCE
	$(call key)
$(B)/eco2.odb: $(B)/eco2.key
	ECO_OUT=eco2 THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) -log $(B)/eco2.log flow/eco_route.tcl > $(B)/eco2.out 2>&1

# threshold swap on the repair stage's routed database: cells change flavour
# in place, so no cell moves and no wire changes; then hold in shift by clock
# cell flavour, and both modes timed again
$(B)/vt.key: $(B)/eco.odb flow/vt_swap.tcl flow/clock_vt.tcl flow/vt_shift.tcl flow/shift_check.tcl $(LATE) FORCE
	$(call key)
$(B)/vt.odb: $(B)/vt.key
	$(OPENROAD) -log $(B)/vt.log flow/vt_swap.tcl > $(B)/vt.out 2>&1
	$(OPENROAD) -log $(B)/vt_scan.log flow/vt_shift.tcl > $(B)/vt_scan.out 2>&1
	SHIFT_STAGE=vt $(OPENROAD) -log $(B)/vt_shift.log flow/shift_check.tcl > $(B)/vt_shift.out 2>&1
	SHIFT_STAGE=vt CHECK_MODE=func $(OPENROAD) -log $(B)/vt_func.log flow/shift_check.tcl > $(B)/vt_func.out 2>&1

# the repair stage must stop when the extraction is not in force
eco-bad: $(B)/route.odb
	mkdir -p $(B)/eco_bad
	ln -sf ../route.odb $(B)/eco_bad/route.odb
	! BUILD_DIR=$(B)/eco_bad $(OPENROAD) -log $(B)/eco_bad.log tests/eco/lose_extraction.tcl > $(B)/eco_bad.out 2>&1
	grep -q "so the extracted parasitics were replaced" $(B)/eco_bad.out

# final.odb comes with the stream
$(B)/final.key: $(B)/$(LAST_ECO).odb flow/finish.tcl flow/nets.tcl flow/stream.py $(SHARED) FORCE
	$(call key,LAST_ECO=$(LAST_ECO))
$(B)/final.gds: $(B)/final.key
	LAST_ECO=$(LAST_ECO) $(OPENROAD) -log $(B)/final.log flow/finish.tcl >/dev/null

FORCE:

early: $(B)/place.odb
	signoff run signoff/hce.toml -j $(THREADS) --early $(B)/place.odb --out $(B)/early

count: $(B)/synth.v
	$(OPENROAD) -log $(B)/count.log flow/count.tcl

image: $(B)/place.odb
	$(OPENROAD) -log $(B)/image.log flow/image.tcl >/dev/null

# signal layers of the streamed layout
image-route: $(B)/final.gds
	$${PYTHON_EXE:-python3} flow/image_routed.py $(B)/final.gds $$FLOW_HOME/platforms/asap7/KLayout/asap7.lyp $(B)/route.png

# routed clock nets over the die and the memories
image-clock: $(B)/final.gds
	openroad -python -exit flow/clock_wires.py $(B)/final.odb $(B)/clock_wires.txt >/dev/null
	$${PYTHON_EXE:-python3} flow/image_clock.py $(B)/clock_wires.txt $(B)/clock.png

check-floorplan: $(B)/place.odb
	$(OPENROAD) -log $(B)/check_floorplan.log flow/check_floorplan.tcl

# the check must fail on a pin on the wrong side, on a signal layer above M7
# and on a die that is not 2:1
check-floorplan-bad: $(B)/place.odb
	$(OPENROAD) -log $(B)/wrong_die.log tests/cases/wrong_die.tcl >/dev/null
	! CHECK_DB=$(B)/wrong_die.odb $(OPENROAD) -log $(B)/check_wrong_die.log flow/check_floorplan.tcl
	grep -qF "FAIL die aspect 1.9735" $(B)/check_wrong_die.log
	! CHECK_PINS=tests/cases/wrong_side.pins $(OPENROAD) -log $(B)/check_wrong_side.log flow/check_floorplan.tcl
	grep -qF "FAIL pin sides and order: pin s_axis_tdata[7] lies on the north edge" $(B)/check_wrong_side.log
	! CHECK_SETTINGS=tests/cases/top_layer_m8.tcl $(OPENROAD) -log $(B)/check_top_layer.log flow/check_floorplan.tcl
	grep -qF "FAIL signal layers M2-M8" $(B)/check_top_layer.log

model:
	model/run.sh

clean:
	rm -rf $(B)

scan-sim: $(B)/place.odb
	tests/scan/run.sh $(B)/place.odb $(B)/scan_sim

# the shift simulation must fail on a chain cut in the netlist
scan-sim-bad: $(B)/place.odb
	! tests/scan/run.sh --cut $(B)/place.odb $(B)/scan_sim_cut
	grep -q "^SCAN FAIL chain" $(B)/scan_sim_cut/scan.log

xprop: $(B)/synth.v
	tests/xprop/run.sh $(B)/xprop
	tests/xprop/run.sh --netlist $(B)/synth.v $(B)/xprop_synth

# the four-state simulation must fail without the reset term in a register file clock gate
xprop-bad:
	! tests/xprop/run.sh --bad $(B)/xprop_bad
	grep -q "register 0x010 reads" $(B)/xprop_bad/xprop.log

# final checks: SLVT share, utilization and the read path from the farthest bank
check-final: $(B)/final.gds
	$(OPENROAD) -log $(B)/check_final.log flow/check_final.tcl

# the check must fail when the SLVT share exceeds its limit
check-final-bad: $(B)/final.gds
	! CHECK_SLVT_LIMIT=0.1 $(OPENROAD) -log $(B)/check_final_bad.log flow/check_final.tcl
	grep -q "FAIL SLVT share" $(B)/check_final_bad.log

# the whole sign-off from a clean checkout, with the own scripts; every step
# runs, and the target fails at the end if any of them failed.  The sign-off
# command runs in the background (its output in $(B)/signoff_run.out, printed
# when it ends) while the own steps, which read only the flow's build folder,
# run one after another beside it: in release 2.0's clean run the command
# took 112 minutes and the own steps after it 51.
# SIGNOFF_ARGS=--record writes the record of main figures (runs/signoff.csv);
# it takes a run of its own, since --release compares with the record
# the sign-off command's parallel jobs.  In release 2.0's run at 8 jobs the
# routing check's tile runs began up to 38 minutes after their scripts were
# written; signoff-c2 at 11 jobs took 13 to 16 GB
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?=
SIGNOFF_RUN ?= signoff run signoff/hce.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
SIGNOFF_STEPS := \
	"tests/scan/run.sh $(B)/final.odb $(B)/scan_sim_final" \
	"tests/scan/run.sh --cut $(B)/final.odb $(B)/scan_sim_final_cut; test \$$? -ne 0" \
	"tests/xprop/run.sh $(B)/xprop" \
	"tests/xprop/run.sh --netlist $(B)/synth.v $(B)/xprop_synth" \
	"$(MAKE) check-floorplan" \
	"$(MAKE) check-final" \
	"$(MAKE) check-final-bad" \
	"$(MAKE) eco-bad" \
	"$(MAKE) check-floorplan-bad" \
	"$(MAKE) views" \
	"$(MAKE) views-bad" \
	"$(MAKE) accept" \
	"$(MAKE) accept-bad" \
	"$(MAKE) paths"
signoff: $(B)/final.gds
	@failed=0; \
	echo "== $(SIGNOFF_RUN) (in the background)"; \
	sh -c "$(SIGNOFF_RUN)" > $(B)/signoff_run.out 2>&1 & run=$$!; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if ! sh -c "$$step"; then echo "== FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	if wait $$run; then status=0; else status=$$?; fi; \
	echo "== $(SIGNOFF_RUN), exit $$status:"; cat $(B)/signoff_run.out; \
	if test $$status -ne 0; then echo "== FAILED: $(SIGNOFF_RUN)"; failed=$$((failed + 1)); fi; \
	echo "== make signoff: $$failed step(s) failed"; test $$failed -eq 0

# clock pin slew at TT grouped by leaf cell, from a layout and its TT
# extraction (by default the sign-off's); a diagnosis, it judges nothing
CLOCK_SLEW_DB ?= $(B)/final.odb
CLOCK_SLEW_SPEF ?= build/signoff/hce/parasitics/TT.spef
clock-slew:
	CLOCK_SLEW_DB=$(CLOCK_SLEW_DB) CLOCK_SLEW_SPEF=$(CLOCK_SLEW_SPEF) CLOCK_SLEW_REPORT=$(B)/clock_slew.rpt \
	  $(OPENROAD) -log $(B)/clock_slew.log flow/clock_slew.tcl >/dev/null
	cat $(B)/clock_slew.rpt

# clock arrival at the leaf cells at SS, and the paths to the earliest and
# latest leaf, from a layout and its SS extraction, and the clock tree nets'
# routed length by layer; a diagnosis, it judges nothing
CLOCK_LEAVES_DB ?= $(B)/final.odb
CLOCK_LEAVES_SPEF ?= $(B)/$(LAST_ECO).spef
clock-leaves:
	CLOCK_LEAVES_DB=$(CLOCK_LEAVES_DB) CLOCK_LEAVES_SPEF=$(CLOCK_LEAVES_SPEF) CLOCK_LEAVES_REPORT=$(B)/clock_leaves.rpt \
	  $(OPENROAD) -log $(B)/clock_leaves.log flow/clock_leaves.tcl >/dev/null
	cat $(B)/clock_leaves.rpt
	if test "$(CLOCK_LEAVES_SPEF)" != placement; then \
	  openroad -python -exit flow/clock_layers.py $(CLOCK_LEAVES_DB) $(B)/clock_layers.rpt >/dev/null && \
	  tail -1 $(B)/clock_layers.rpt; fi

# hold buffers by the kind of path they delay, with the worst hold slack and
# the clock skew of each kind, from a layout and its extraction ('placement'
# for the tree stage's estimate); a diagnosis, it judges nothing
HOLD_CLASSES_DB ?= $(B)/final.odb
HOLD_CLASSES_SPEF ?= $(B)/$(LAST_ECO).spef
hold-classes:
	HOLD_CLASSES_DB=$(HOLD_CLASSES_DB) HOLD_CLASSES_SPEF=$(HOLD_CLASSES_SPEF) HOLD_CLASSES_REPORT=$(B)/hold_classes.rpt \
	  $(OPENROAD) -log $(B)/hold_classes.log flow/hold_classes.tcl > $(B)/hold_classes.out 2>&1 || \
	  { grep '^Error' $(B)/hold_classes.out; exit 1; }
	cat $(B)/hold_classes.rpt

# figures of the last stage's layout and its sign-off, one a line, for the
# release table (clock report, own final check, sign-off report, stage
# times); it judges nothing and stops on a missing file or figure
release-figures:
	python3 flow/release_figures.py $(B) build/signoff/hce $(LAST_ECO)

include flow/handoff.mk

include tests/throughput.mk
include tests/bench.mk

# worst paths of each mode at each corner, and the paths between the clocks,
# from the bank and the dictionary ways, on the final database
PATH_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(B)/final_paths_$(mode)_$(corner).rpt))
paths: $(PATH_REPORTS)
$(B)/final_paths_%.rpt: $(B)/final.gds flow/report_paths.tcl flow/corners.tcl $(SHARED)
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(B)/paths_$*.log flow/report_paths.tcl >/dev/null
