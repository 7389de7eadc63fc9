FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
PYTHON ?= python3

RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.v))
FLOW_WORK ?= $(CURDIR)/build/flow
STAMPS = $(FLOW_WORK)/stamps
BASE_RESULTS = $(FLOW_WORK)/results/asap7/tic/base

# The checks below the flow judge the routed design of the flow variant REVISION.
REVISION ?= base
RESULTS = $(FLOW_WORK)/results/asap7/tic/$(REVISION)
REPORTS = $(FLOW_WORK)/reports/asap7/tic/$(REVISION)
REVISION_DONE = $(STAMPS)/final.done
COMMITTED_VIEWS = views
SIGNOFF_CONFIG = signoff/tic.toml

# The platform sets DONT_USE_CELLS with '=', so only the command line can change it.
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which SDFH replaces.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	TIC_ROOT=$(CURDIR) TIC_RTL_FILES="$(RTL_FILES)" \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

# stage inputs, compared by content
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/synth.mk flow/synth.tcl flow/tic_func.sdc
FLOORPLAN_INPUTS = flow/floorplan.mk flow/outline.tcl flow/pins.tcl flow/macros.tcl \
	flow/scan_replace.tcl flow/spares.tcl flow/pdn.tcl flow/check_supply.tcl
PLACE_INPUTS = flow/place.mk flow/post_global_place.tcl flow/scan_stitch.tcl flow/check_flow.tcl
CTS_INPUTS = flow/cts.mk flow/clock_common.tcl flow/clock_trunk.tcl flow/post_cts.tcl
ROUTE_INPUTS = flow/route.mk
ECO_INPUTS = flow/eco.tcl

.PHONY: bench_sources revision_signoff synth floorplan global_place place cts grt route eco final ci signoff scan_shift reset_xsim clock_tree insertion_figures check_cells hold_classes breakdown worst_paths views compare_views compare_views_fault commit_views abutment handoff function picture routed_picture spares_picture early check_floorplan check_floorplan_fault timing clean_flow FORCE

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
global_place: $(STAMPS)/global_place.done
place: $(STAMPS)/place.done timing
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

$(STAMPS)/synth.sum: FORCE
	@mkdir -p $(STAMPS)
	@{ cat $(SYNTH_INPUTS); echo '$(DONT_USE_CELLS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sum: FORCE
	@mkdir -p $(STAMPS)
	@cat $(FLOORPLAN_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/place.sum: FORCE
	@mkdir -p $(STAMPS)
	@cat $(PLACE_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/cts.sum: FORCE
	@mkdir -p $(STAMPS)
	@cat $(CTS_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/route.sum: FORCE
	@mkdir -p $(STAMPS)
	@cat $(ROUTE_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/eco.sum: FORCE
	@mkdir -p $(STAMPS)
	@cat $(ECO_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis, then the cell count by unit
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(ORFS) clean_synth
	$(ORFS) synth
	$(PYTHON) scripts/count_cells.py $(BASE_RESULTS)/1_2_yosys.v > $(FLOW_WORK)/cell_count.rst
	cat $(FLOW_WORK)/cell_count.rst
	touch $@

# Past synthesis the stages run by ORFS's do- targets, which skip its own checks of
# file dates: the stamps above already decide what is out of date.
$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.sum
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

# global placement alone, for CI
$(STAMPS)/global_place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.sum
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/place.done: $(STAMPS)/global_place.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# clock tree and repair
$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.sum
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

# global route with repair, then detailed route and fill cells
$(STAMPS)/grt.done: $(STAMPS)/cts.done $(STAMPS)/route.sum
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	touch $@

$(STAMPS)/route.done: $(STAMPS)/grt.done
	$(ORFS) do-5_2_route do-5_3_fillcell
	touch $@

# the last timing misses, repaired on the routed database with its extracted parasitics
$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.sum
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(BASE_RESULTS)/5_4_eco.odb $(BASE_RESULTS)/5_route.odb
	cp $(BASE_RESULTS)/5_4_eco.sdc $(BASE_RESULTS)/5_route.sdc
	touch $@

# final report, netlist and GDS
$(STAMPS)/final.done: $(STAMPS)/eco.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# the project's bench: the locked bench with the project's tests patched in, under build/bench
BENCH_SOURCES = $(CURDIR)/build/bench
bench_sources:
	rm -rf $(BENCH_SOURCES)
	mkdir -p $(BENCH_SOURCES)
	cp -r tb $(BENCH_SOURCES)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(BENCH_SOURCES) < tb/tic_tb.patch

# worst paths at the slow corner and the cell count of a stage (3_place by default, or 4_cts)
TIMING_STAGE ?= 3_place
timing: $(STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=$(TIMING_STAGE)_timing \
		TIC_TIMING_ODB=$(TIMING_STAGE).odb TIC_TIMING_SDC=$(TIMING_STAGE).sdc

# checks on the placed design
PLACED_ODB ?= $(BASE_RESULTS)/3_place.odb
EARLY_OUT ?= $(FLOW_WORK)/early

check_floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		TIC_CHECK_ODB=$(PLACED_ODB) TIC_CHECK_SPARES=$(BASE_RESULTS)/spares.txt

# the same check with an M5 obstruction over each macro, which must fail on the dac_* pins above them
check_floorplan_fault:
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault \
		TIC_CHECK_ODB=$(PLACED_ODB) TIC_CHECK_SPARES=$(BASE_RESULTS)/spares.txt TIC_CHECK_FAULT=macro_m5 \
		> $(FLOW_WORK)/check_floorplan_fault.log 2>&1
	grep -q '^FAIL: dac_.* lies over .*, which blocks M5' $(FLOW_WORK)/check_floorplan_fault.log
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_spare_fault \
		TIC_CHECK_ODB=$(PLACED_ODB) TIC_CHECK_SPARES=$(BASE_RESULTS)/spares.txt TIC_CHECK_FAULT=spare \
		> $(FLOW_WORK)/check_floorplan_spare_fault.log 2>&1
	grep -q '^FAIL: spare .* as the pool script placed it' $(FLOW_WORK)/check_floorplan_spare_fault.log
	test $$(grep -c '^FAIL: spare .* as the pool script placed it' $(FLOW_WORK)/check_floorplan_spare_fault.log) = 2

early:
	signoff run signoff/tic.toml --early $(PLACED_ODB) --out $(EARLY_OUT)

# The flow checks run at global placement. The floorplan check judges keep-outs, so it
# needs the legalized placement.
SIGNOFF_OUT ?= $(CURDIR)/build/signoff

# model self-test, vectors up to date, sign-off's function checks
function:
	$(PYTHON) -m pytest -q tests/test_model.py
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	$(MAKE) bench_sources
	signoff run signoff/tic.toml --only lock,design,bench,mutants,coverage -j 4 --out $(SIGNOFF_OUT)/ci-function

ci: function
	$(MAKE) place
	$(MAKE) reset_xsim
	$(MAKE) check_floorplan
	$(MAKE) early

# project checks on the netlists
CHECKS = $(CURDIR)/build/checks

scan_shift: $(REVISION_DONE)
	$(PYTHON) scripts/scan_shift.py $(RESULTS)/6_final.v --out $(CHECKS)/$(REVISION)/scan_shift

reset_xsim: $(STAMPS)/synth.done
	$(PYTHON) scripts/reset_xsim.py --root $(CURDIR) --out $(CHECKS)/$(REVISION)/reset_rtl
	$(PYTHON) scripts/reset_xsim.py --root $(CURDIR) --netlist $(RESULTS)/1_2_yosys.v \
		--out $(CHECKS)/$(REVISION)/reset_synth

# insertion delay and skew at SS, from the routed database and its parasitics
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF ?= $(RESULTS)/6_final.spef
clock_tree:
	$(ORFS) run NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree \
		TIC_CLOCK_ODB=$(CLOCK_ODB) TIC_CLOCK_SPEF=$(CLOCK_SPEF)

# the insertion delay of the views, of make clock_tree and of make handoff, side by side, one session a corner
INSERTION ?= $(CURDIR)/build/insertion
INSERTION_ODB ?= $(RESULTS)/6_final.odb
INSERTION_SPEF ?= $(RESULTS)/6_final.spef
INSERTION_VIEWS ?= $(CURDIR)/$(COMMITTED_VIEWS)
insertion_figures:
	for corner in SS TT FF; do \
		$(ORFS) run NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/scripts/insertion_figures.tcl RUN_LOG_NAME_STEM=insertion_$$corner \
			TIC_INSERTION_CORNER=$$corner TIC_INSERTION_ODB=$(INSERTION_ODB) TIC_INSERTION_SPEF=$(INSERTION_SPEF) \
			TIC_INSERTION_VIEW=$(INSERTION_VIEWS)/tic_$$corner.lib TIC_INSERTION_OUT=$(INSERTION) || exit 1; \
	done

# threshold flavour shares and utilization
CELLS_ODB ?= $(RESULTS)/6_final.odb
check_cells:
	TIC_CELLS_ODB=$(CELLS_ODB) openroad -exit -no_init -no_splash -threads 2 scripts/check_cells.tcl

# hold buffers by what they drive, and the endpoints under the ECO's aim at FF, in each mode
HOLD_ODB ?= $(RESULTS)/6_final.odb
HOLD_SPEF ?= $(RESULTS)/6_final.spef
hold_classes:
	for mode in func shift; do \
		$(ORFS) run NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes_$$mode \
			TIC_HOLD_ODB=$(HOLD_ODB) TIC_HOLD_SPEF=$(HOLD_SPEF) TIC_HOLD_MODE=$$mode TIC_HOLD_CORNER=FF \
			TIC_HOLD_MARGIN=8 || exit 1; \
	done

# cells, area and power by unit, from the synthesis netlist and the routed database, with the
# workload activity, port loads and SRAM views of a sign-off run of the same database
BREAKDOWN ?= $(CURDIR)/build/breakdown
BREAKDOWN_ODB ?= $(RESULTS)/6_final.odb
BREAKDOWN_SPEF ?= $(RESULTS)/6_final.spef
BREAKDOWN_SIGNOFF ?= $(SIGNOFF_OUT)/$(REVISION)
breakdown:
	$(PYTHON) scripts/breakdown.py --netlist $(RESULTS)/1_2_yosys.v --odb $(BREAKDOWN_ODB) --spef $(BREAKDOWN_SPEF) \
		--sdc flow/tic_func.sdc --signoff $(BREAKDOWN_SIGNOFF) --limits signoff/tic.limits.toml \
		--platform $(FLOW_HOME)/platforms/asap7 --rtl $(RTL_FILES) --out $(BREAKDOWN) --threads 4

# five worst setup paths at SS and hold paths at FF in func, one session a corner
PATHS_ODB ?= $(RESULTS)/6_final.odb
PATHS_SPEF_SS ?= $(RESULTS)/6_final.spef
PATHS_SPEF_FF ?= $(RESULTS)/6_final.spef
WORST_PATHS ?= $(CURDIR)/build/worst_paths
worst_paths:
	rm -rf $(WORST_PATHS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths_SS \
		TIC_PATHS_ODB=$(PATHS_ODB) TIC_PATHS_SPEF=$(PATHS_SPEF_SS) TIC_PATHS_CORNER=SS TIC_PATHS_OUT=$(WORST_PATHS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths_FF \
		TIC_PATHS_ODB=$(PATHS_ODB) TIC_PATHS_SPEF=$(PATHS_SPEF_FF) TIC_PATHS_CORNER=FF TIC_PATHS_OUT=$(WORST_PATHS)
	$(PYTHON) scripts/worst_paths.py $(WORST_PATHS) --out $(WORST_PATHS)/worst_paths.rst

# The whole sign-off, followed by the project's own checks and the hand-off set. Every step
# runs even when an earlier one fails, and the target fails if any did. The views come first,
# because the sign-off holds the committed ones equal to them.
signoff: $(STAMPS)/final.done
	status=0; \
	$(MAKE) bench_sources || status=1; \
	$(MAKE) revision_signoff || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

revision_signoff: $(REVISION_DONE)
	status=0; \
	$(MAKE) views || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 4 --out $(SIGNOFF_OUT)/$(REVISION) || status=1; \
	$(MAKE) compare_views || status=1; \
	$(MAKE) scan_shift || status=1; \
	$(MAKE) reset_xsim || status=1; \
	$(MAKE) clock_tree || status=1; \
	$(MAKE) check_cells || status=1; \
	$(MAKE) hold_classes || status=1; \
	$(MAKE) check_floorplan PLACED_ODB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) abutment || status=1; \
	exit $$status

# timing views at SS, TT and FF, one session a corner, side by side, and the abstract
VIEWS ?= $(CURDIR)/build/views/$(REVISION)
views: $(STAMPS)/views_$(REVISION).done

$(STAMPS)/views.sum: FORCE
	@mkdir -p $(STAMPS)
	@cat scripts/timing_views.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/views_$(REVISION).done: $(REVISION_DONE) $(STAMPS)/views.sum
	rm -f $@
	mkdir -p $(VIEWS)
	pids=; for corner in SS TT FF; do \
		$(ORFS) NUM_CORES=2 run RUN_SCRIPT=$(CURDIR)/scripts/timing_views.tcl RUN_LOG_NAME_STEM=views_$(REVISION)_$$corner \
			TIC_VIEW_CORNER=$$corner TIC_VIEWS=$(VIEWS) TIC_VIEW_ODB=$(RESULTS)/6_final.odb \
			TIC_VIEW_SPEF=$(RESULTS)/6_final.spef > $(FLOW_WORK)/views_$(REVISION)_$$corner.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 3 $(FLOW_WORK)/views_$(REVISION)_*.log; test $$status = 0
	touch $@

# the views as committed under views/
commit_views: views
	cp $(VIEWS)/tic_SS.lib $(VIEWS)/tic_TT.lib $(VIEWS)/tic_FF.lib $(VIEWS)/tic.lef $(COMMITTED_VIEWS)/

# every port arc of the views against flat timing of the routed block, within 10 ps
compare_views: views
	$(PYTHON) scripts/compare_views.py --views $(VIEWS) --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
		--out $(CURDIR)/build/compare_views/$(REVISION)

# the same comparison on an SS view with a hold arc of west_pkt_data[3] and a setup arc of scan_en
# each moved by 11 ps, which it must fail on those two arcs alone, at both slew conditions
compare_views_fault: views
	! $(PYTHON) scripts/compare_views.py --views $(VIEWS) --odb $(RESULTS)/6_final.odb --corners SS \
		--fault tests/cases/views/moved_arc.txt tests/cases/views/moved_scan_en_arc.txt \
		--out $(CURDIR)/build/compare_views_fault > $(CURDIR)/build/compare_views_fault.log
	grep -q '^  SS .* west_pkt_data\[3\] rise hold: ' $(CURDIR)/build/compare_views_fault.log
	grep -q '^  SS .* scan_en fall setup: ' $(CURDIR)/build/compare_views_fault.log
	grep -q '^COMPARE VIEWS FAIL: 4 figures$$' $(CURDIR)/build/compare_views_fault.log

# two instances side by side: pins across the joint, and its timing through the views and flat
abutment: views
	$(PYTHON) scripts/abutment.py --views $(VIEWS) --odb $(RESULTS)/6_final.odb --out $(CURDIR)/build/abutment/$(REVISION)

# hand-off set: files, constraints written by the timer, pin order and checksums. It fails on a
# missing file or one older than the design, and runs no stage of the flow: run make views first.
HANDOFF ?= $(CURDIR)/build/handoff
handoff: $(foreach stage,synth floorplan place cts route eco,$(STAMPS)/$(stage).sum)
	$(PYTHON) scripts/handoff.py --results $(RESULTS) --stamps $(STAMPS) --views $(VIEWS) --out $(HANDOFF) --revision $(REVISION) \
		--work $(CURDIR)/build/handoff_work --flow-home $(FLOW_HOME) --threads 2

# the routed layout as the flow's final report draws it, made small
ROUTED_PICTURE ?= $(FLOW_WORK)/routed.png
routed_picture: $(REVISION_DONE)
	convert $(REPORTS)/final_routing.webp.png -resize 420x -colors 64 $(ROUTED_PICTURE)

# the routed layout with the spare clusters framed in red
SPARES_PICTURE ?= $(FLOW_WORK)/routed_spares_$(REVISION).png
spares_picture: $(REVISION_DONE)
	$(PYTHON) scripts/spare_marks.py $(BASE_RESULTS)/spares.txt --out $(FLOW_WORK)/spare_marks_$(REVISION).txt
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(RESULTS)/6_final.def \
		-rd lefs=$(subst $(space),$(comma),$(strip $(PICTURE_LEFS))) -rd png=$(FLOW_WORK)/spares_full.png \
		-rd marks=$(FLOW_WORK)/spare_marks_$(REVISION).txt
	convert $(FLOW_WORK)/spares_full.png -resize 420x -colors 64 $(SPARES_PICTURE)

clean_flow:
	rm -rf $(FLOW_WORK)

# small layout picture of the placed database
PICTURE ?= $(FLOW_WORK)/placed.png
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(wildcard $(PLATFORM_LEF)/asap7sc7p5t_DFF*.lef) \
	$(foreach macro,fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_LEF)/$(macro).lef)
comma = ,
empty =
space = $(empty) $(empty)

picture: $(STAMPS)/place.done
	echo 'read_db $(PLACED_ODB); write_def $(FLOW_WORK)/placed.def' > $(FLOW_WORK)/write_def.tcl
	openroad -no_init -exit $(FLOW_WORK)/write_def.tcl
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(FLOW_WORK)/placed.def \
		-rd lefs=$(subst $(space),$(comma),$(strip $(PICTURE_LEFS))) -rd png=$(PICTURE)
