SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
# Reports are kept once made, though only the hand-off views name them.
.SECONDARY:

DESIGN_JSON ?= design.json
BUILD ?= build/tcr
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad

json = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); v=d.get("$(1)") or []; print(" ".join(v) if isinstance(v,list) else v)')
TOP := $(call json,top)
RTL_FILES := $(call json,files)
RTL_INC := $(call json,inc)
RTL_DEFINES := $(call json,defines)

SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS := $(foreach m,$(SRAMS),$(BUILD)/views/$(m).lib $(BUILD)/views/$(m).lef)
# Stages through placement read these; later stages add their own libraries, so that a change there reruns
# nothing before them.
FLOW_LIB := flow/lib/checks.tcl flow/lib/kit.tcl flow/lib/timing.tcl flow/settings.tcl
SDC := flow/constraints/func.sdc flow/constraints/shift.sdc
BACK_LIB := $(FLOW_LIB) flow/lib/scan.tcl flow/lib/layout.tcl flow/lib/clock.tcl
# Routing stages also read the trunk judgement, which the trunk report shares.
ROUTE_LIB := $(BACK_LIB) flow/lib/trunk.tcl
CORNERS := slow fast
HANDOFF := $(BUILD)/handoff/tcr.lef $(BUILD)/handoff/tcr.v $(foreach c,$(CORNERS),$(BUILD)/handoff/tcr_$(c).lib $(BUILD)/handoff/tcr_$(c).spef) \
  $(BUILD)/handoff/tcr_slow_aged.lib $(foreach m,func shift,$(BUILD)/handoff/tcr_$(m).sdc) $(BUILD)/handoff/tcr.gds

export BUILD_DIR := $(BUILD)
export THREADS TOP RTL_FILES RTL_INC RTL_DEFINES

.PHONY: synth floorplan place scan cts route eco final gds handoff signoff ci-flow views clean-flow
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
scan: $(BUILD)/4_scan.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
handoff: $(HANDOFF)
views: $(VIEWS)

# CONTENT STAMPS
# A stage reruns when the content of its inputs or settings changes, never on a date alone: each stamp is
# rewritten only when the hash of what it lists differs.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

FORCE:

$(BUILD)/stamps/views.sum: flow/sram_views.tcl flow/settings.tcl $(foreach m,$(SRAMS),$(SRAM_KIT)/lib/$(m)_TT_1p8V_25C.lib $(SRAM_KIT)/lef/$(m).lef) FORCE
	$(call stamp,)

$(BUILD)/stamps/synth.sum: flow/synth.tcl flow/settings.tcl $(RTL_FILES) $(BUILD)/stamps/views.sum FORCE
	$(call stamp,$(TOP) $(RTL_INC) $(RTL_DEFINES))

$(BUILD)/stamps/floorplan.sum: flow/floorplan.tcl $(FLOW_LIB) $(SDC) $(BUILD)/1_synth.v FORCE
	$(call stamp,$(THREADS))

$(BUILD)/stamps/gplace.sum: flow/gplace.tcl $(FLOW_LIB) $(SDC) $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(THREADS))

$(BUILD)/stamps/place.sum: flow/place.tcl $(FLOW_LIB) $(SDC) $(BUILD)/3_gplace.odb FORCE
	$(call stamp,$(THREADS))

$(BUILD)/stamps/scan.sum: flow/scan.tcl $(BACK_LIB) $(SDC) $(BUILD)/3_place.odb FORCE
	$(call stamp,$(THREADS))

$(BUILD)/stamps/tree.sum: flow/cts.tcl $(BACK_LIB) flow/lib/trunk.tcl $(SDC) $(BUILD)/4_scan.odb FORCE
	$(call stamp,$(THREADS))

$(BUILD)/stamps/cts.sum: flow/cts_repair.tcl $(BACK_LIB) flow/lib/trunk.tcl $(SDC) $(BUILD)/4_1_tree.odb FORCE
	$(call stamp,$(THREADS))

$(BUILD)/stamps/grt.sum: flow/grt.tcl $(ROUTE_LIB) $(SDC) $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(THREADS))

$(BUILD)/stamps/trunks.sum: flow/route_trunks.tcl flow/lib/opens.tcl $(ROUTE_LIB) $(SDC) $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(THREADS))

$(BUILD)/stamps/route.sum: flow/route.tcl flow/lib/opens.tcl $(ROUTE_LIB) $(SDC) $(BUILD)/5_2_trunks.odb FORCE
	$(call stamp,$(THREADS))

$(BUILD)/stamps/antenna.sum: flow/antenna.tcl flow/lib/opens.tcl flow/lib/antenna.tcl $(ROUTE_LIB) $(SDC) $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$(THREADS))

$(BUILD)/stamps/eco.sum: flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_edit.tcl flow/lib/opens.tcl flow/lib/antenna.tcl $(ROUTE_LIB) $(SDC) $(BUILD)/5_route.odb FORCE
	$(call stamp,$(THREADS) $(BAND_TWINS))

$(BUILD)/stamps/final.sum: flow/finish.tcl flow/eco.tcl $(BACK_LIB) $(SDC) $(BUILD)/5_eco.odb FORCE
	$(call stamp,$(THREADS))

# RUN-TIME KIT VIEWS
$(VIEWS) &: $(BUILD)/stamps/views.sum
	@mkdir -p $(BUILD)/views
	$(foreach m,$(SRAMS),tclsh flow/sram_views.tcl $(m) $(BUILD)/views &&) true

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/stamps/synth.sum $(VIEWS)
	$(YOSYS) -q -l $(BUILD)/1_synth.log -c flow/synth.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/floorplan.sum $(VIEWS)
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_gplace.odb: $(BUILD)/stamps/gplace.sum $(VIEWS)
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/3_gplace.log flow/gplace.tcl

$(BUILD)/3_place.odb: $(BUILD)/stamps/place.sum $(VIEWS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/3_place.log flow/place.tcl

$(BUILD)/4_scan.odb: $(BUILD)/stamps/scan.sum $(VIEWS)
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/4_scan.log flow/scan.tcl

$(BUILD)/4_1_tree.odb: $(BUILD)/stamps/tree.sum $(VIEWS)
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/4_1_tree.log flow/cts.tcl

$(BUILD)/4_cts.odb: $(BUILD)/stamps/cts.sum $(VIEWS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/4_cts.log flow/cts_repair.tcl

$(BUILD)/5_1_grt.odb: $(BUILD)/stamps/grt.sum $(VIEWS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/5_1_grt.log flow/grt.tcl

# The detailed router keeps the design of its first call in a session, so the trunk route, with every other
# net held, and the route of the other nets, with the trunks held, run in sessions of their own.
$(BUILD)/5_2_trunks.odb: $(BUILD)/stamps/trunks.sum $(VIEWS)
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/5_2_trunks.log flow/route_trunks.tcl

$(BUILD)/5_2_route.odb: $(BUILD)/stamps/route.sum $(VIEWS)
	$(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/5_2_route.log flow/route.tcl

# The antenna stage exits with 3 when the router met DRT-1231 (flow/lib/opens.tcl) or a trunk net must be
# routed again alone, and runs again, up to six times, from the database it left.
$(BUILD)/5_route.odb: $(BUILD)/stamps/antenna.sum $(VIEWS)
	rm -f $(BUILD)/5_route_retry.odb $(BUILD)/5_route_retry.odb.next
	for try in 1 2 3 4 5 6; do \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/5_route$$( [ $$try = 1 ] || echo _try$$try ).log flow/antenna.tcl; \
	  status=$$?; [ $$status = 3 ] || exit $$status; \
	  mv $(BUILD)/5_route_retry.odb.next $(BUILD)/5_route_retry.odb; \
	done; echo "antenna stage: not done in six sessions"; exit 1

# ECO rounds: slew, load and hold repaired on extracted parasitics, twice, so that the nets that the first
# round makes are judged on their wires in the second; a third round sizes alone, on the wires of the
# second round's hold buffers. The tree stage stands a leaf beside every group of
# clock sinks behind the macros, so the ECO stage adds no clock cell. Round 0, which gave those sinks a twin
# of their leaf buffer after routing (band_twins in flow/lib/clock.tcl, release 1.0), runs only with
# BAND_TWINS=1. Extraction runs in a session of its own, since it rewrites the wires in a way the detailed
# router misreads. A round exits with 3 when trunk nets must be routed alone or the router met DRT-1231, and
# runs again, up to ten times, from the database it left: an edit session, a trunk session, a second one
# after clearing the way, and the route take four.
BAND_TWINS ?= 0
export BAND_TWINS
eco_sessions = rm -f $(BUILD)/$(2)_retry.odb $(BUILD)/$(2)_retry.odb.next; \
	for try in 1 2 3 4 5 6 7 8 9 10; do \
	  ECO_ROUND=$(1) $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/$(2)$$( [ $$try = 1 ] || echo _try$$try ).log flow/eco_repair.tcl; \
	  status=$$?; \
	  if [ $$status != 3 ]; then [ $$status = 0 ] && rm -f $(BUILD)/$(2)_retry.odb; exit $$status; fi; \
	  mv $(BUILD)/$(2)_retry.odb.next $(BUILD)/$(2)_retry.odb; \
	done; echo "ECO round $(1): not done in ten sessions"; exit 1
$(BUILD)/5_eco.odb: $(BUILD)/stamps/eco.sum $(VIEWS)
	$(if $(filter 1,$(BAND_TWINS)),ECO_ROUND=0 $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/5_3_eco0_extract.log flow/eco_extract.tcl)
	$(if $(filter 1,$(BAND_TWINS)),$(call eco_sessions,0,5_eco_0))
	ECO_ROUND=1 $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/5_3_eco1_extract.log flow/eco_extract.tcl
	$(call eco_sessions,1,5_eco_1)
	ECO_ROUND=2 $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/5_3_eco2_extract.log flow/eco_extract.tcl
	$(call eco_sessions,2,5_eco_2)
	ECO_ROUND=3 $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/5_3_eco3_extract.log flow/eco_extract.tcl
	$(call eco_sessions,3,5_eco)

# The routed timing is read once the final database is written, since extraction drops the router's patches.
$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/stamps/final.sum $(VIEWS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/6_final.log flow/finish.tcl

# GDS
# KLayout streams the DEF with the kit's layer map, from a run-time copy of the flow's technology file whose
# LEF paths are absolute, so every via is kept whatever folder the DEF is in.
KIT_LYT := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
STREAM_LEFS := $(CELL_KIT)/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_KIT)/lef/sky130_fd_sc_hd.lef $(CELL_KIT)/lef/sky130_ef_sc_hd.lef \
  $(foreach m,$(SRAMS),$(abspath $(BUILD)/views/$(m).lef))
STREAM_GDS := $(CELL_KIT)/gds/sky130_fd_sc_hd.gds $(foreach m,$(SRAMS),$(SRAM_KIT)/gds/$(m).gds)

$(BUILD)/stream.lyt: $(KIT_LYT) $(VIEWS)
	sed 's#<lef-files>merged.lef</lef-files>#$(foreach l,$(STREAM_LEFS),<lef-files>$(l)</lef-files>)#' $< > $@

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(BUILD)/stream.lyt
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_final.def -rd in_files="$(STREAM_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/stream.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/6_final.gds.log 2>&1 \
	  || { tail $(BUILD)/6_final.gds.log; rm -f $@; false; }
	! grep -E '\[ERROR\]|not found|Cannot find' $(BUILD)/6_final.gds.log

# REPORTS AND HAND-OFF VIEWS
# One session for each corner and mode, with parasitics extracted by the kit's rules.
$(BUILD)/6_report_%.rpt: $(BUILD)/6_final.odb flow/report.tcl $(BACK_LIB) $(SDC)
	REPORT=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/6_report_$*.log flow/report.tcl

$(BUILD)/handoff/tcr_%.spef: $(BUILD)/6_report_func_%.rpt
	@test -s $@

$(BUILD)/handoff/tcr_func.sdc: $(BUILD)/6_report_func_slow.rpt
	@test -s $@
$(BUILD)/handoff/tcr_shift.sdc: $(BUILD)/6_report_shift_slow.rpt
	@test -s $@

# Timing models at the slow corner with and without the aging derate, and at the fast corner, each in a
# session of its own.
MODELS := slow_aged slow fast
$(foreach m,$(MODELS),$(BUILD)/handoff/tcr_$(m).lib): $(BUILD)/handoff/tcr_%.lib: $(BUILD)/6_final.odb \
  $(BUILD)/handoff/tcr_slow.spef $(BUILD)/handoff/tcr_fast.spef flow/views.tcl $(BACK_LIB) $(SDC)
	VIEW=$* $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/6_model_$*.log flow/views.tcl

$(BUILD)/handoff/tcr.lef: $(BUILD)/6_final.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(dir $@)
	VIEW=abstract $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/6_abstract.log flow/views.tcl

$(BUILD)/handoff/tcr.v: $(BUILD)/6_final.v
	@mkdir -p $(dir $@)
	cp $< $@

$(BUILD)/handoff/tcr.gds: $(BUILD)/6_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# Every view is read back in a fresh session, against the netlist's ports, and the GDS against the LEF. A
# tool warning in any session counts as a mismatch, except the kit cell LEF's obsolete statement
# (LEFPARS-2008), which the netlist sessions read.
VIEW_READS := netlist abstract $(MODELS) sdc:func sdc:shift
.PHONY: check-views
check-views: $(HANDOFF) $(foreach m,$(MODELS),$(BUILD)/handoff/tcr_$(m).lib)
	@mkdir -p $(BUILD)/readback
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE must name KLayout's Python"; false; }
	@status=0; \
	for read in $(VIEW_READS); do \
	  log=$(BUILD)/readback/$${read/:/_}.log; \
	  READ=$$read $(OPENROAD) -no_init -exit -threads $(THREADS) -log $$log scripts/read_views.tcl > /dev/null || status=1; \
	  grep -E '^(MISMATCH|MISSING)' $$log; \
	  if grep -E '^\[(WARNING|ERROR)' $$log | grep -v LEFPARS-2008; then echo "read-back $$read: FAIL, tool messages above"; status=1; fi; \
	  grep -E '^read-back' $$log || { echo "read-back $$read: FAIL, no verdict"; status=1; }; \
	done; \
	$(PYTHON_EXE) scripts/read_gds.py $(BUILD)/handoff/tcr.gds $(BUILD)/handoff/tcr.lef flow/settings.tcl > $(BUILD)/readback/gds.log 2>&1 || status=1; \
	grep -E '^(MISMATCH|MISSING)' $(BUILD)/readback/gds.log; \
	tail -1 $(BUILD)/readback/gds.log; \
	exit $$status

# OWN CHECKS ON THE FINAL LAYOUT
.PHONY: check-clock check-derated check-trunk check-antenna-gds check-final check-scan check-xcheck
check-clock: $(BUILD)/6_final.odb $(BUILD)/handoff/tcr_slow.spef $(BUILD)/handoff/tcr_fast.spef
	CHECK_DB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/handoff/tcr_slow.spef $(OPENROAD) -no_init -exit -log $(BUILD)/clock_report.log scripts/clock_report.tcl
	CHECK_CORNER=fast CHECK_DB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/handoff/tcr_fast.spef $(OPENROAD) -no_init -exit -log $(BUILD)/clock_report_fast.log scripts/clock_report.tcl

# The clock-tree picture (doc/images/clock_tree.png is this target's output for the run of record).
TREE_DB ?= $(BUILD)/6_final.odb
# One tap's trunk wiring at its leaf pins, release 1.2's example of two leaf inputs joined on met2
TAP_PIN ?= u_loop.u_correlator.u_history_gate.u_cell_copy296/CLK
.PHONY: tap-picture
tap-picture: $(BUILD)/6_final.odb
	CHECK_DB=$(BUILD)/6_final.odb TAP_PIN=$(TAP_PIN) TAP_REACH=40 PICTURE_DATA=$(BUILD)/tap.txt $(OPENROAD) -no_init -exit -log $(BUILD)/tap_picture.log scripts/tap_picture.tcl
	python3 scripts/tap_picture.py $(BUILD)/tap.txt $(BUILD)/tap.png 600

.PHONY: tree-picture
tree-picture: $(TREE_DB)
	CHECK_DB=$(TREE_DB) PICTURE_DATA=$(BUILD)/clock_tree.txt $(OPENROAD) -no_init -exit -log $(BUILD)/tree_picture.log scripts/tree_picture.tcl
	python3 scripts/tree_picture.py $(BUILD)/clock_tree.txt $(BUILD)/clock_tree.png 1400

check-derated: $(BUILD)/6_final.odb $(BUILD)/handoff/tcr_slow.spef $(BUILD)/handoff/tcr_fast.spef
	CHECK_DB=$(BUILD)/6_final.odb CHECK_SPEF=$(BUILD)/handoff/tcr_slow.spef CHECK_SPEF_FAST=$(BUILD)/handoff/tcr_fast.spef \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/derated_slack.log scripts/derated_slack.tcl

check-trunk: $(BUILD)/6_final.odb scripts/trunk_report.tcl flow/lib/trunk.tcl
	CHECK_DB=$(BUILD)/6_final.odb $(OPENROAD) -no_init -exit -threads 1 -log $(BUILD)/trunk_report.log scripts/trunk_report.tcl

# The trunk report's wrong segments sorted by cause (pin kind, layer, length, what holds met3 over the pin),
# and the clock tree's level table on the tree stage's database. Both are reading aids, not checks.
.PHONY: trunk-causes tree-levels
trunk-causes: $(BUILD)/6_final.odb
	CHECK_DB=$(BUILD)/6_final.odb $(OPENROAD) -no_init -exit -log $(BUILD)/trunk_causes.log scripts/trunk_causes.tcl
tree-levels: $(BUILD)/4_1_tree.odb
	CHECK_DB=$(BUILD)/4_1_tree.odb $(OPENROAD) -no_init -exit -log $(BUILD)/tree_levels.log scripts/tree_levels.tcl

# The GDS antenna check, with the SRAMs' own metal and gates, which check_antennas does not see; its gates
# are then named from the database.
check-antenna-gds: $(BUILD)/6_final.gds $(BUILD)/6_final.odb
	rm -f $(BUILD)/gds_antenna.rpt $(BUILD)/gds_antenna.rpt.named
	klayout -b -r scripts/gds_antenna.drc -rd gds=$(BUILD)/6_final.gds -rd top=$(TOP) -rd report=$(BUILD)/gds_antenna.rpt \
	  -rd threads=$(THREADS) > $(BUILD)/gds_antenna.log 2>&1; status=$$?; \
	CHECK_DB=$(BUILD)/6_final.odb ANTENNA_REPORT=$(BUILD)/gds_antenna.rpt \
	  $(OPENROAD) -no_init -exit -log $(BUILD)/antenna_names.log scripts/antenna_names.tcl || status=1; \
	exit $$status

check-final: $(BUILD)/6_final.odb
	CHECK_STAGE=final CHECK_DB=$(BUILD)/6_final.odb $(OPENROAD) -no_init -exit -log $(BUILD)/check_final.log scripts/check_floorplan.tcl

check-scan: $(BUILD)/6_final.v
	bash tests/scan/run.sh $(BUILD)/6_final.v

check-xcheck: $(BUILD)/6_final.v
	bash tests/xcheck/run.sh $(BUILD)/6_final.v

# SIGN-OFF
# Every stage from a clean build, the hand-off views, the sign-off command and the project's own checks. The
# command exits 0 on OPEN, so its verdict line is read as well.
signoff:
	rm -rf $(BUILD)
	$(MAKE) $(HANDOFF) THREADS=$(THREADS)
	status=0; \
	signoff run signoff/tcr.toml -j $(THREADS) | tee $(BUILD)/signoff.log || status=1; \
	tail -1 $(BUILD)/signoff.log | grep -q '^SIGNOFF PASS' || status=1; \
	$(MAKE) -k check-clock check-derated check-trunk check-antenna-gds check-views check-final check-scan check-xcheck THREADS=$(THREADS) || status=1; \
	exit $$status

# CHECKS
# The flow times the functional mode, and each mode's SDC is read once more on its own.
MODES := func shift
CHECK_DB ?= $(BUILD)/3_gplace.odb
.PHONY: check-modes check-floorplan
ci-flow: $(BUILD)/3_gplace.odb check-modes check-floorplan

check-modes: $(BUILD)/2_floorplan.odb
	$(foreach mode,$(MODES),MODE=$(mode) $(OPENROAD) -no_init -exit -threads $(THREADS) -log $(BUILD)/check_$(mode).log flow/check_mode.tcl &&) true

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -no_init -exit -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(BUILD)

# LANDING CHECKS
.PHONY: ci test
ci:
	bash scripts/ci.sh

test:
	OPENBLAS_NUM_THREADS=1 python3 -m unittest discover -s tests/model
	for unit in dec seq reest regs packer fifo loop ports; do bash tests/$$unit/run.sh || exit 1; done
