# Hearst-HQS build

BUILD   ?= build
THREADS ?= 4
KIT     := $(BUILD)/kit
# Subscribers a slice; empty keeps the package's 128, another value takes a
# copy of the package in the build folder
SUBSCRIBERS ?=
SIZE_PACKAGE := $(if $(SUBSCRIBERS),$(BUILD)/size_$(SUBSCRIBERS)/hqs_size_pkg.sv,rtl/hqs_size_pkg.sv)
RTL     := $(patsubst rtl/hqs_size_pkg.sv,$(SIZE_PACKAGE),$(sort $(wildcard rtl/*.sv)))
TOP_RTL := $(addprefix rtl/,$(addsuffix .sv,hqs_top hqs_axi_slave hqs_cfg_decode hqs_clock_divider \
           hqs_event_router hqs_port_level hqs_cmd_merge hqs_bus_stage hqs_bus_register hqs_reset_pipeline))
SLICE_RTL := $(filter-out $(TOP_RTL),$(RTL))
SLICE   := $(BUILD)/hqs_slice
TOP     := $(BUILD)/hqs_top

# The top's clock: the tree builder's one tree, or the clock structure of the
# top's document (structure). Remove $(TOP)/4_cts.odb after changing it.
TOP_CLOCK ?= tree

include tools/tools.mk

# Record the time of each step in $(BUILD)/times.txt
now = $$(date +%s)

.PHONY: flow kit synth place cts route final gds views abstract pictures checks check-flow check-withdrawn check-route \
        test-checks equivalence equivalence-slice equivalence-top clean-flow tool-versions tools-check

# Both levels to GDS and their hand-off views, with the checks that CI runs
flow: gds views checks

kit: $(KIT)/lef.list
synth: $(SLICE)/synth.v $(TOP)/synth.v
place: $(SLICE)/3_place.odb $(TOP)/3_place.odb
cts: $(SLICE)/4_cts.odb $(TOP)/4_cts.odb
route: $(SLICE)/5_3_route.odb $(TOP)/5_3_route.odb
final: $(SLICE)/6_final.odb $(TOP)/6_final.odb
gds: $(SLICE)/6_final.gds $(TOP)/6_final.gds
abstract: $(SLICE)/hqs_slice.lef
pictures: runs/hqs_slice_place.png runs/hqs_top_place.png runs/hqs_slice_route.png runs/hqs_top_route.png runs/hqs_top_gds.png
checks: check-withdrawn test-checks check-flow check-route test-final-unrouted clock-report

# Kit lists, without the withdrawn memory
WITHDRAWN := fakeram_256x128
$(KIT)/lef.list: flow/kit_setup.tcl
	tclsh flow/kit_setup.tcl $(KIT) $(WITHDRAWN)

# Package of another slice size
$(BUILD)/size_$(SUBSCRIBERS)/hqs_size_pkg.sv: rtl/hqs_size_pkg.sv
	@mkdir -p $(@D)
	sed 's/SUBSCRIBERS = 128;/SUBSCRIBERS = $(SUBSCRIBERS);/' $< > $@
	@grep -q "SUBSCRIBERS = $(SUBSCRIBERS);" $@ || { echo "size: no size line in $<"; rm -f $@; exit 1; }

# Slice
$(SLICE)/synth.v: $(SLICE_RTL) constraints/hqs_slice.func.sdc tools/synth.tcl $(KIT)/lef.list
	@mkdir -p $(SLICE)
	@start=$(now); $(call synthesize,hqs_slice,$(SLICE_RTL)) && echo "synth hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep FLOW-040 $(SLICE)/synth.log

$(SLICE)/2_floorplan.odb: $(SLICE)/synth.v flow/floorplan_slice.tcl flow/slice_macros.tcl flow/slice_grid.tcl flow/scan_swap.tcl flow/common.tcl
	@start=$(now); $(call lay_out,hqs_slice,flow/floorplan_slice.tcl,2_floorplan) && echo "floorplan hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt

$(SLICE)/3_place.odb: $(SLICE)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_groups.tcl flow/settings.tcl flow/port_buffers.tcl
	@start=$(now); $(call lay_out,hqs_slice,flow/place.tcl,3_place) && echo "place hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "^worst slack|^tns|^Design area|GRT-9010|overflow" $(SLICE)/3_place.log

$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb flow/cts.tcl flow/settings.tcl tools/cts_options.tcl flow/port_buffers.tcl
	@start=$(now); $(call lay_out,hqs_slice,flow/cts.tcl,4_cts) && echo "cts hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "CTS-0901|^worst slack|^tns" $(SLICE)/4_cts.log

$(SLICE)/5_3_route.odb: $(SLICE)/4_cts.odb flow/route.tcl flow/settings.tcl
	@start=$(now); $(call lay_out,hqs_slice,flow/route.tcl,5_route) && echo "route hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "GRT-9010|^worst slack|^tns|DRT-0199" $(SLICE)/5_route.log | tail -4

$(SLICE)/5_4_eco.odb: $(SLICE)/5_3_route.odb flow/eco.tcl flow/violations.tcl flow/settings.tcl tools/eco_options.tcl
	@start=$(now); $(call lay_out,hqs_slice,flow/eco.tcl,5_4_eco) && echo "eco hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "^flow: (before|no ECO|the ECO)|DRT-0199" $(SLICE)/5_4_eco.log | tail -3

$(SLICE)/6_final.odb: $(SLICE)/5_4_eco.odb flow/final.tcl
	@start=$(now); $(call lay_out,hqs_slice,flow/final.tcl,6_final) && echo "final hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "^worst slack|^tns" $(SLICE)/6_final.log

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb flow/gds.py
	@start=$(now); $(call merge_gds,hqs_slice,) && echo "gds hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt

# Slice views for the top, one corner a session. SLICE_VIEW=3_place takes
# them from the placement, for a top run while the slice is not routed.
SLICE_VIEW ?= 6_final
$(SLICE)/hqs_slice.lef: $(SLICE)/$(SLICE_VIEW).odb flow/abstract.tcl
	@start=$(now); \
	$(call lay_out,hqs_slice,flow/abstract.tcl,abstract_slow,HQS_CORNER=slow HQS_VIEW_STAGE=$(SLICE_VIEW)) && \
	$(call lay_out,hqs_slice,flow/abstract.tcl,abstract_fast,HQS_CORNER=fast HQS_VIEW_STAGE=$(SLICE_VIEW)) && \
	$(call lay_out,hqs_slice,flow/abstract.tcl,abstract_typical,HQS_CORNER=typical HQS_VIEW_STAGE=$(SLICE_VIEW)) && \
	echo "abstract hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt

# Top
$(TOP)/synth.v: $(RTL) constraints/hqs_top.func.sdc tools/synth.tcl $(SLICE)/hqs_slice.lef
	@mkdir -p $(TOP)
	@start=$(now); $(call synthesize,hqs_top,$(RTL),HQS_BLACKBOXES=hqs_slice HQS_BLACKBOX_LIB=$(SLICE)/hqs_slice_slow.lib) && echo "synth hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep FLOW-040 $(TOP)/synth.log

$(TOP)/2_floorplan.odb: $(TOP)/synth.v flow/floorplan_top.tcl flow/top_regions.tcl flow/top_grid.tcl flow/scan_swap.tcl flow/common.tcl
	@start=$(now); $(call lay_out,hqs_top,flow/floorplan_top.tcl,2_floorplan) && echo "floorplan hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_groups.tcl flow/top_scan_groups.tcl flow/settings.tcl flow/port_buffers.tcl
	@start=$(now); $(call lay_out,hqs_top,flow/place.tcl,3_place) && echo "place hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "^worst slack|^tns|^Design area|GRT-9010|overflow" $(TOP)/3_place.log

$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/cts.tcl flow/top_clock.tcl flow/balance_slices.tcl flow/settings.tcl flow/port_buffers.tcl \
  tools/cts_options.tcl $(SLICE)/hqs_slice_clocks_slow.txt
	@start=$(now); $(call lay_out,hqs_top,flow/cts.tcl,4_cts,HQS_TOP_CLOCK=$(TOP_CLOCK)) && echo "cts hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "CTS-0901|^worst slack|^tns" $(TOP)/4_cts.log

$(TOP)/5_3_route.odb: $(TOP)/4_cts.odb flow/route.tcl flow/settings.tcl
	@start=$(now); $(call lay_out,hqs_top,flow/route.tcl,5_route) && echo "route hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "GRT-9010|^worst slack|^tns|DRT-0199" $(TOP)/5_route.log | tail -4

$(TOP)/5_4_eco.odb: $(TOP)/5_3_route.odb flow/eco.tcl flow/violations.tcl flow/settings.tcl tools/eco_options.tcl
	@start=$(now); $(call lay_out,hqs_top,flow/eco.tcl,5_4_eco) && echo "eco hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "^flow: (before|no ECO|the ECO)|DRT-0199" $(TOP)/5_4_eco.log | tail -3

$(TOP)/6_final.odb: $(TOP)/5_4_eco.odb flow/final.tcl
	@start=$(now); $(call lay_out,hqs_top,flow/final.tcl,6_final) && echo "final hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "^worst slack|^tns" $(TOP)/6_final.log

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(SLICE)/6_final.gds flow/gds.py
	@start=$(now); $(call merge_gds,hqs_top,$(SLICE)/6_final.gds) && echo "gds hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt

# GDS merge: merge_gds LEVEL BLOCK-GDS
KLAYOUT ?= klayout
define merge_gds
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(BUILD)/$(1)/6_final.def -rd top=$(1) \
	-rd "lef_files=$$(cat $(KIT)/lef.list | tr '\n' ' ') $(if $(2),$(abspath $(SLICE)/hqs_slice.lef))" \
	-rd "gds_files=$$(cat $(KIT)/gds.list | tr '\n' ' ')" -rd block_gds=$(2) \
	-rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd allow_empty=fakeram -rd out_file=$(BUILD)/$(1)/6_final.gds \
	> $(BUILD)/$(1)/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/6_final_gds.log; exit 1; }
endef

# Pictures of the placed levels
runs/hqs_slice_place.png: $(SLICE)/3_place.odb flow/picture.tcl
	$(call draw,$(SLICE)/3_place.def,$@)

runs/hqs_top_place.png: $(TOP)/3_place.odb flow/picture.tcl
	$(call draw,$(TOP)/3_place.def,$@,$(SLICE)/hqs_slice.lef)

# Pictures of the routed levels, with the signal wires
runs/hqs_slice_route.png: $(SLICE)/6_final.odb flow/picture.tcl
	HQS_WIRES="M2 M3 M4 M5 M6" $(call draw,$(SLICE)/6_final.def,$@)

runs/hqs_top_route.png: $(TOP)/6_final.odb flow/picture.tcl
	HQS_WIRES="M7" $(call draw,$(TOP)/6_final.def,$@,$(SLICE)/hqs_slice.lef)

# The merged block with its slices, M2 to M7, for the README
runs/hqs_top_gds.png: $(TOP)/6_final.gds flow/gds_picture.py
	$(PYTHON_EXE) flow/gds_picture.py $(TOP)/6_final.gds $@ 1600 267

# Checks of the placed levels against the floorplan and scan targets
check-flow: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	$(call check,flow/check_floorplan.tcl,$(SLICE)/check_floorplan.log,HQS_DESIGN=hqs_slice HQS_WORK=$(SLICE))
	$(call check,flow/check_floorplan.tcl,$(TOP)/check_floorplan.log,HQS_DESIGN=hqs_top HQS_WORK=$(TOP) HQS_BLOCK_LEFS=$(SLICE)/hqs_slice.lef)

# Router violations, unrouted nets, setup and hold of both routed levels,
# each a miss only where signoff/pending lists it
check-route: $(SLICE)/6_final.odb $(TOP)/6_final.odb
	tclsh flow/check_route.tcl $(BUILD) hqs_slice hqs_top

# Hand-off views of both levels in $(VIEWS)/LEVEL: GDS, netlist for timing
# and for LVS, SPEF, the SDC of each mode, LEF, Liberty at each corner, the
# kit set-up script and the bank map
VIEWS   := $(BUILD)/views
CORNERS := slow typical fast
STA     ?= sta
PYTHON_EXE ?= python3
level_views = $(addprefix $(VIEWS)/$(1)/,$(1).gds $(1).v $(1).lvs.v $(1).spef $(1).func.sdc $(1).shift.sdc \
              $(1).lef $(foreach corner,$(CORNERS),$(1)_$(corner).lib) kit_setup.tcl bank_map.rst)
VIEW_FILES := $(call level_views,hqs_slice) $(call level_views,hqs_top)

.PHONY: views check-views test-bank-map
views: $(VIEW_FILES) check-views
	@ls -l $(VIEWS)/hqs_slice $(VIEWS)/hqs_top

# The top's LEF and timing views, one corner a session
$(TOP)/hqs_top.lef: $(TOP)/6_final.odb $(SLICE)/hqs_slice.lef flow/abstract.tcl constraints/hqs_top.func.sdc
	@start=$(now); \
	$(call lay_out,hqs_top,flow/abstract.tcl,abstract_slow,HQS_CORNER=slow) && \
	$(call lay_out,hqs_top,flow/abstract.tcl,abstract_fast,HQS_CORNER=fast) && \
	$(call lay_out,hqs_top,flow/abstract.tcl,abstract_typical,HQS_CORNER=typical) && \
	echo "abstract hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt

$(SLICE)/hqs_slice_%.lib: $(SLICE)/hqs_slice.lef ;
$(TOP)/hqs_top_%.lib: $(TOP)/hqs_top.lef ;

# Each level's LVS netlist and the SDC of each mode as the flow reads them,
# and the build file that each view is copied from
define handoff_rules
$(BUILD)/$(1)/$(1).lvs.v: $(BUILD)/$(1)/6_final.odb flow/handoff.tcl
	$$(call lay_out,$(1),flow/handoff.tcl,handoff_netlist)

$(BUILD)/$(1)/$(1).%.sdc: $(BUILD)/$(1)/6_final.odb constraints/$(1).%.sdc flow/handoff.tcl
	$$(call lay_out,$(1),flow/handoff.tcl,handoff_$$*,HQS_MODE=$$*)

$(BUILD)/$(1)/6_final.spef: $(BUILD)/$(1)/6_final.odb

$(VIEWS)/$(1)/$(1).gds: $(BUILD)/$(1)/6_final.gds
$(VIEWS)/$(1)/$(1).v: $(BUILD)/$(1)/6_final.v
$(VIEWS)/$(1)/$(1).spef: $(BUILD)/$(1)/6_final.spef
$(addprefix $(VIEWS)/$(1)/,$(1).lvs.v $(1).func.sdc $(1).shift.sdc $(1).lef $(foreach corner,$(CORNERS),$(1)_$(corner).lib)): \
$(VIEWS)/$(1)/%: $(BUILD)/$(1)/%
$(VIEWS)/$(1)/kit_setup.tcl: flow/kit_setup.tcl
$(VIEWS)/$(1)/bank_map.rst: doc/bank_map.rst
endef
$(foreach level,hqs_slice hqs_top,$(eval $(call handoff_rules,$(level))))

$(VIEW_FILES):
	@mkdir -p $(@D)
	cp $< $@

# Read every view back, search them for the withdrawn memory, and hold the
# bank map to the routed netlists
check-views: $(VIEW_FILES) $(KIT)/lef.list test-bank-map
	tclsh flow/check_withdrawn.tcl $(KIT) $(sort $(VIEW_FILES) $(wildcard $(VIEWS)/*/*))
	@for level in hqs_slice hqs_top; do for part in netlist liberty; do \
	  $(call read_timing,$$level,$$part,$(VIEWS),$(BUILD)/check_views) || exit 1; done; done
	$(PYTHON_EXE) flow/read_layout_views.py $(VIEWS) hqs_slice hqs_top
	python3 flow/check_bank_map.py --map doc/bank_map.rst --views $(VIEWS) --rtl rtl

# The bank map check must fail on a map that names one wrong instance
test-bank-map: $(VIEWS)/hqs_slice/hqs_slice.v $(VIEWS)/hqs_top/hqs_top.v
	@echo "test-bank-map: the bank map check must fail on tests/cases/bank_map_wrong_instance.rst"
	@! python3 flow/check_bank_map.py --map tests/cases/bank_map_wrong_instance.rst --views $(VIEWS) --rtl rtl \
	  > $(BUILD)/bank_map_bad.log 2>&1
	@grep "u_wheel.u_link_6.u_macro" $(BUILD)/bank_map_bad.log
	@echo "test-bank-map: failed as it must"

# The script that reads the timing views back
READ_TIMING_SCRIPT ?= flow/read_timing_views.tcl

# read_timing LEVEL PART VIEWS WORK: the timer reads a level's netlist with
# its SDC and SPEF, or its Liberty at each corner, and reports a path
define read_timing
	HQS_DESIGN=$(1) HQS_READ=$(2) HQS_VIEWS=$(3) HQS_WORK=$(4) HQS_KIT=$(KIT) \
	$(STA) -no_init -exit $(READ_TIMING_SCRIPT)
endef

# The slice's insertion delay at the slow corner, which the top's clock
# tree also reads
$(SLICE)/hqs_slice_clocks_slow.txt: $(SLICE)/6_final.odb flow/report_clocks.tcl
	$(call lay_out,hqs_slice,flow/report_clocks.tcl,clocks_slow,HQS_CORNER=slow)

# Clock insertion delay and skew of both routed levels at both corners,
# each corner in a session of its own; the top's report runs through the
# slices' own
.PHONY: clock-report
clock-report: $(SLICE)/hqs_slice_clocks_slow.txt $(TOP)/6_final.odb
	$(call lay_out,hqs_slice,flow/report_clocks.tcl,clocks_fast,HQS_CORNER=fast)
	$(call lay_out,hqs_top,flow/report_clocks.tcl,clocks_slow,HQS_CORNER=slow)
	$(call lay_out,hqs_top,flow/report_clocks.tcl,clocks_fast,HQS_CORNER=fast)
	@cat $(SLICE)/hqs_slice_clocks_slow.txt $(SLICE)/hqs_slice_clocks_fast.txt $(TOP)/hqs_top_clocks_slow.txt $(TOP)/hqs_top_clocks_fast.txt

# Flat timing of the top with the six routed slices, both modes, slow and
# fast corners, each in a session of its own
.PHONY: flat-timing
flat-timing: $(SLICE)/6_final.odb $(TOP)/6_final.odb
	$(call lay_out,hqs_top,flow/flat_timing.tcl,flat_func_slow,HQS_MODE=func HQS_CORNER=slow)
	$(call lay_out,hqs_top,flow/flat_timing.tcl,flat_func_fast,HQS_MODE=func HQS_CORNER=fast)
	$(call lay_out,hqs_top,flow/flat_timing.tcl,flat_shift_slow,HQS_MODE=shift HQS_CORNER=slow)
	$(call lay_out,hqs_top,flow/flat_timing.tcl,flat_shift_fast,HQS_MODE=shift HQS_CORNER=fast)
	tclsh flow/check_flat.tcl $(BUILD)/flat

# No build may name the withdrawn memory
check-withdrawn: $(KIT)/lef.list
	tclsh flow/check_withdrawn.tcl $(KIT) $(wildcard $(SLICE)/*.v $(SLICE)/*.def $(TOP)/*.v $(TOP)/*.def $(BUILD)/views/*/*)

# Each check must fail on a bad input
test-checks: $(KIT)/lef.list
	@echo "test-checks: the withdrawn-memory check must fail on tests/cases/withdrawn_memory.v"
	@! tclsh flow/check_withdrawn.tcl $(KIT) tests/cases/withdrawn_memory.v
	@echo "test-checks: the floorplan check must fail on tests/cases/slice_bad_floorplan.def"
	@! $(call check,flow/check_floorplan.tcl,$(BUILD)/check_bad_floorplan.log,HQS_DESIGN=hqs_slice HQS_WORK=$(SLICE) HQS_DEF=tests/cases/slice_bad_floorplan.def)
	@echo "test-checks: the routed design check must fail on tests/cases/route_bad"
	@! tclsh flow/check_route.tcl $(BUILD) tests/cases/route_bad
	@echo "test-checks: the flat timing check must fail on tests/cases/flat_bad"
	@! tclsh flow/check_flat.tcl tests/cases/flat_bad
	@echo "test-checks: the timing read-back must fail on the cut Liberty of tests/cases/views_bad"
	@! $(call read_timing,hqs_slice,liberty,tests/cases/views_bad,$(BUILD)/check_views_bad)
	@echo "test-checks: the layout read-back must fail on the cut LEF and missing GDS of tests/cases/views_bad"
	@! $(PYTHON_EXE) flow/read_layout_views.py tests/cases/views_bad hqs_slice
	@echo "test-checks: the ECO's violation stop must fail on tests/cases/route_bad/5_4_eco_drc.rpt"
	@! tclsh flow/violations.tcl tests/cases/route_bad/5_4_eco_drc.rpt eco
	@echo "test-checks: the ECO's violation stop must fail on a missing report"
	@! tclsh flow/violations.tcl tests/cases/route_bad/none.rpt eco
	@echo "test-checks: every check failed as it must"

# The final stage must stop on a routed slice with one wire cut
.PHONY: test-final-unrouted
test-final-unrouted: $(SLICE)/5_4_eco.odb
	@echo "test-final-unrouted: the final stage must fail on a slice with a signal wire cut"
	@rm -rf $(BUILD)/unrouted_bad && mkdir -p $(BUILD)/unrouted_bad
	@$(call lay_out_in,hqs_slice,$(BUILD)/unrouted_bad,tests/cases/cut_wire.tcl,cut_wire,HQS_START=$(SLICE)/5_4_eco.odb)
	@! $(call lay_out_in,hqs_slice,$(BUILD)/unrouted_bad,flow/final.tcl,6_final) > /dev/null
	@grep -q "signal nets carry no wire" $(BUILD)/unrouted_bad/6_final.log
	@echo "test-final-unrouted: failed as it must"

# Equivalence of each level's last netlist with the RTL, scan held off
equivalence: equivalence-slice equivalence-top

$(SLICE)/3_place.v: $(SLICE)/3_place.odb flow/write_netlist.tcl
	$(call lay_out,hqs_slice,flow/write_netlist.tcl,write_netlist)

$(TOP)/3_place.v: $(TOP)/3_place.odb flow/write_netlist.tcl
	$(call lay_out,hqs_top,flow/write_netlist.tcl,write_netlist)

$(SLICE)/6_final.v: $(SLICE)/6_final.odb
$(TOP)/6_final.v: $(TOP)/6_final.odb

equivalence-slice: $(SLICE)/6_final.v tools/equivalence.tcl
	@start=$(now); $(call prove,hqs_slice,$(SLICE),$(SLICE_RTL)) && echo "equivalence hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt

equivalence-top: $(TOP)/6_final.v tools/equivalence.tcl
	@start=$(now); $(call prove,hqs_top,$(TOP),$(RTL)) && echo "equivalence hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt

clean-flow:
	rm -rf $(SLICE) $(TOP) $(BUILD)/times.txt

# Runs of the block's testbench outside the sign-off command's list
.PHONY: inflight-run wrap-run test-wrap-run weight0-run

# Decisions in flight that empty a session, beside its subscriber's other
# session; no decision slot may be lost
inflight-run:
	@$(call bench_run,$(RTL),+test=inflight,$(BUILD)/inflight_run)

# Across the timestamp's wrap from 3,000 ticks before it, with nodes parked
# at each level of the wheel and idle across it, 1,162,254 cycles. The
# start module moves every slice's timestamp after the reset.
WRAP_START := 16774216
wrap-run:
	@$(call bench_run,$(RTL) tb/hqs_wrap_start.sv,+test=wrap +timestamp_start=$(WRAP_START),$(BUILD)/wrap_run)

# The wrap run must fail on a slice whose elapsed time stops at the wrap
test-wrap-run:
	@echo "test-wrap-run: the wrap run must fail on a slice without modular elapsed time"
	@mkdir -p $(BUILD)/wrap_bad
	@sed -f tests/cases/hqs_decision_no_wrap.sed rtl/hqs_decision.sv > $(BUILD)/wrap_bad/hqs_decision.sv
	@! cmp -s rtl/hqs_decision.sv $(BUILD)/wrap_bad/hqs_decision.sv
	@! $(call bench_run,$(filter-out rtl/hqs_decision.sv,$(RTL)) $(BUILD)/wrap_bad/hqs_decision.sv tb/hqs_wrap_start.sv,+test=wrap +timestamp_start=$(WRAP_START),$(BUILD)/wrap_bad)
	@echo "test-wrap-run: failed as it must"

# Weight-0 classes beside weighted ones in the in-flight session; not in the
# test command, since it exits non-zero (see the design review rows E2 to E4)
weight0-run:
	@$(call bench_run,$(RTL),+test=weight0,$(BUILD)/weight0_run)

# Cases of the functional faults of releases 1.1 to 1.3, four at a time, in
# the test command: group weights at full rate with every class often in
# flight (flight-groups-run), groups of one subscriber at full rate
# (lone-groups-run and lone-groups-seeds), and buckets parked again while
# one or both of their wheel entries are listed beside full-rate traffic
# (repark-slots-run, listed-twice-run). Subscriber and session weights in
# that traffic (member-weights-run) still fail and stay out of it.
.PHONY: fault-runs fault-runs-all group-weights-run member-weights-run slow-refill-run preset-repark-run listed-reparks-run cfg-phase-slots-run held-lane-credit-run resync-reset-run short-reset-write-run \
        flight-groups-run repark-slots-run
FAULT_RUNS := group-weights-run slow-refill-run preset-repark-run listed-reparks-run cfg-phase-slots-run held-lane-credit-run \
              resync-reset-run short-reset-write-run flight-groups-run repark-slots-run lone-groups-run \
              lone-groups-seeds listed-twice-run
fault-runs:
	@$(MAKE) --no-print-directory -j4 $(FAULT_RUNS)
fault-runs-all: $(FAULT_RUNS) member-weights-run

# Cases that follow eight of the sign-off bench's twelve runs (+then), where
# they run in the test command, and newest_wakes, which is not yet among
# them; here each runs alone, four at a time
EXTRA_CASES := group_shares subscriber_refill upper_members listed_parks listed_chain park_backlog group_peaks listed_slots \
               newest_wakes
.PHONY: extra-runs $(addsuffix -run,$(EXTRA_CASES))
extra-runs:
	@$(MAKE) --no-print-directory -j4 $(addsuffix -run,$(EXTRA_CASES))
$(addsuffix -run,$(EXTRA_CASES)):
	@$(call bench_run,$(RTL),+test=$(@:-run=),$(BUILD)/$(@:-run=)_run)
group-weights-run: ; @$(call bench_run,$(RTL),+test=group_weights,$(BUILD)/group_weights_run)
member-weights-run: $(SIZE_PACKAGE) ; @$(call bench_run,$(RTL),+test=member_weights,$(BUILD)/member_weights_run)
slow-refill-run: ; @$(call bench_run,$(RTL),+test=slow_refill,$(BUILD)/slow_refill_run)
preset-repark-run: ; @$(call bench_run,$(RTL),+test=preset_repark,$(BUILD)/preset_repark_run)
listed-reparks-run: ; @$(call bench_run,$(RTL),+test=listed_reparks,$(BUILD)/listed_reparks_run)
cfg-phase-slots-run: ; @$(call bench_run,$(RTL),+test=cfg_phase_slots,$(BUILD)/cfg_phase_slots_run)
held-lane-credit-run: ; @$(call bench_run,$(RTL),+test=held_lane_credit,$(BUILD)/held_lane_credit_run)
resync-reset-run: ; @$(call bench_run,$(RTL),+test=resync_reset,$(BUILD)/resync_reset_run)
short-reset-write-run: ; @$(call bench_run,$(RTL),+test=short_reset_write,$(BUILD)/short_reset_write_run)
flight-groups-run: ; @$(call bench_run,$(RTL),+test=flight_groups,$(BUILD)/flight_groups_run)
repark-slots-run: ; @$(call bench_run,$(RTL),+test=repark_slots,$(BUILD)/repark_slots_run)

# Cases of the faults of release 1.3: groups of one subscriber at full rate
# (lone-groups-run, with LONE_SEEDS drawing other layouts), and buckets
# parked while both of their wheel entries are listed, at K = 8, 5 and 3
# beside committed-eligible and excess-only sessions (listed-twice-run)
.PHONY: lone-groups-run lone-groups-seeds
LONE_SEEDS ?= 2 3 4
lone-groups-run: $(SIZE_PACKAGE) ; @$(call bench_run,$(RTL),+test=lone_groups,$(BUILD)/lone_groups_run)
lone-groups-seeds: $(SIZE_PACKAGE)
	@failed=0; for seed in $(LONE_SEEDS); do \
	  folder=$(BUILD)/lone_groups_seed_$$seed; \
	  $(call bench_run,$(RTL),+test=lone_groups +seed=$$seed,$$folder) > /dev/null || failed=$$((failed + 1)); \
	  echo "lone-groups-seeds: seed $$seed, $$(grep -h 'in group 0, then' $$folder/bench.log | cut -d' ' -f2-)"; \
	  echo "lone-groups-seeds: seed $$seed, $$(grep -h '^FIGURE' $$folder/bench.log), $$(tail -1 $$folder/bench.log)"; \
	done; echo "lone-groups-seeds: $$failed of $(words $(LONE_SEEDS)) layouts failed"; [ $$failed -eq 0 ]

# K:E pairs of listed-twice-run, K sessions a port with the others
# committed-eligible (E = 0) or excess-only (E = 1)
.PHONY: listed-twice-run
TWICE_RUNS ?= 8:0 8:1 5:0 5:1 3:0 3:1
listed-twice-run: $(SIZE_PACKAGE)
	@failed=0; for run in $(TWICE_RUNS); do \
	  sessions=$${run%:*}; excess=$${run#*:}; folder=$(BUILD)/listed_twice_$${sessions}_$${excess}; \
	  $(call bench_run,$(RTL),+test=listed_twice +twice_sessions=$$sessions +twice_excess=$$excess,$$folder) > /dev/null \
	    || failed=$$((failed + 1)); \
	  echo "listed-twice-run: K = $$sessions, excess-only $$excess: $$(grep -h '^FIGURE' $$folder/bench.log)," \
	    "$$(tail -1 $$folder/bench.log)"; \
	done; echo "listed-twice-run: $$failed of $(words $(TWICE_RUNS)) runs failed"; [ $$failed -eq 0 ]

# Every wheel entry of every slice parked and woken at full rate, with a
# bucket opened by presets while parked; by hand, outside the test command
.PHONY: entry-cycles-run
entry-cycles-run: ; @$(call bench_run,$(RTL),+test=entry_cycles,$(BUILD)/entry_cycles_run)

# Every fault case must fail on the RTL of the release they were found in,
# taken from git at FAULT_BASE, and reach its figure there; by hand, outside CI
FAULT_BASE  ?= 646af9f
FAULT_CASES := group_weights member_weights slow_refill preset_repark listed_reparks cfg_phase_slots held_lane_credit \
               resync_reset short_reset_write
.PHONY: test-fault-runs
test-fault-runs:
	@rm -rf $(BUILD)/fault_base && mkdir -p $(BUILD)/fault_base
	@git archive $(FAULT_BASE) rtl | tar -x -C $(BUILD)/fault_base
	@wrong=0; for case in $(FAULT_CASES); do \
	  log=$(BUILD)/fault_base/$$case/bench.log; \
	  if $(call bench_run,$(BUILD)/fault_base/rtl/*.sv,+test=$$case,$(BUILD)/fault_base/$$case) > /dev/null; then \
	    echo "test-fault-runs: $$case PASSED on $(FAULT_BASE)"; wrong=$$((wrong + 1)); \
	  elif ! grep -q "^FIGURE" $$log; then \
	    echo "test-fault-runs: $$case stopped before its figure on $(FAULT_BASE), see $$log"; wrong=$$((wrong + 1)); \
	  else \
	    echo "test-fault-runs: $$case failed as it must, $$(grep -c '^CHECK FAILED' $$log) checks," \
	      "$$(grep -h '^FIGURE' $$log | head -1)"; \
	  fi; \
	done; echo "test-fault-runs: $$wrong of $(words $(FAULT_CASES)) cases wrong on $(FAULT_BASE)"; [ $$wrong -eq 0 ]

# The same for the cases of the faults found in release 1.2 (commit 4437efd)
.PHONY: test-fault-runs-12
test-fault-runs-12:
	@$(MAKE) --no-print-directory test-fault-runs FAULT_BASE=4437efd FAULT_CASES="flight_groups member_weights repark_slots"

# The same for the cases of the faults found in release 1.3 (commit ababe94)
.PHONY: test-fault-runs-13
test-fault-runs-13:
	@$(MAKE) --no-print-directory test-fault-runs FAULT_BASE=ababe94 FAULT_CASES="lone_groups member_weights listed_twice"

# Sign-off: the flow with the project's own checks, then the sign-off
# command on the slice and then the top, whole. The top's power, IR and
# levels checks read the slice's sign-off report, so the slice's run comes
# first.
.PHONY: signoff
# RECORD=--record renews runs/signoff.csv from this run, after a change
# that moves the main figures. RELEASE=--release applies the release bars,
# under which no item may stay open and the figures are compared with
# runs/signoff.csv, so it can't be given together with RECORD.
RECORD ?=
RELEASE ?=
signoff: flow flat-timing scan-sim-slice scan-sim-top reset-check equivalence
	@status=0; \
	signoff run signoff/hqs_slice.toml -j $(THREADS) $(RECORD) $(RELEASE) || status=1; \
	signoff run signoff/hqs_top.toml -j $(THREADS) $(RECORD) $(RELEASE) || status=1; \
	exit $$status

# Test command: the sign-off lock, the design and testbench checks of both
# levels, and the project's own checks on bad inputs
.PHONY: test lock function function-top function-slice
test: lock function test-checks reset-check test-reset-check refresh-run test-refresh-run late-enable-run \
      inflight-run wrap-run test-wrap-run fault-runs

lock:
	signoff lock

function:
	$(MAKE) -j2 function-top function-slice

function-top:
	signoff run signoff/hqs_top.toml --only lock,design,bench --out $(BUILD)/function_top

function-slice:
	signoff run signoff/hqs_slice.toml --only lock,design,bench --out $(BUILD)/function_slice

# Reset check: the top's RTL from an unknown start through both resets
.PHONY: reset-check test-reset-check
reset-check:
	@$(call reset_check,$(RTL),$(BUILD)/reset_check)

# The reset check must fail on a unit with a control register left out of the reset
test-reset-check:
	@echo "test-reset-check: the reset check must fail on tests/cases/hqs_axi_slave_no_reset.sv"
	@! $(call reset_check,$(filter-out rtl/hqs_axi_slave.sv,$(RTL)) tests/cases/hqs_axi_slave_no_reset.sv,$(BUILD)/reset_check_bad)
	@echo "test-reset-check: failed as it must"

# reset_check SOURCES FOLDER
define reset_check
	( mkdir -p $(2); \
	  timeout 600 $(call simulate_rtl,hqs_reset_tb) $(1) $(wildcard tb/macros/*.sv) tb/hqs_reset_tb.sv \
	  > $(2)/reset_check.log 2>&1; status=$$?; cat $(2)/reset_check.log; \
	  [ $$status -eq 0 ] && grep -q "^RESET CHECK PASS" $(2)/reset_check.log )
endef

# Runs of the block's testbench outside the sign-off command's list, which
# holds twelve runs that gate-level simulation and mutants repeat many times
BENCH_SOURCES := model/hqs_model.sv tb/hqs_tb_agents.sv tb/hqs_tb.sv
.PHONY: refresh-run test-refresh-run late-enable-run workload-seeds

# Two refresh slots with nodes parked and idle across them, 141,000 cycles
refresh-run:
	@$(call bench_run,$(RTL),+test=refresh,$(BUILD)/refresh_run)

# Excess shares with the records sent long before the ports are enabled
late-enable-run:
	@$(call bench_run,$(RTL),+test=late_enable,$(BUILD)/late_enable_run)

# The refresh run must fail on a slice whose refresh slot never comes
test-refresh-run:
	@echo "test-refresh-run: the refresh run must fail on a slice without refresh slots"
	@mkdir -p $(BUILD)/refresh_bad
	@sed -f tests/cases/hqs_decision_no_refresh.sed rtl/hqs_decision.sv > $(BUILD)/refresh_bad/hqs_decision.sv
	@! cmp -s rtl/hqs_decision.sv $(BUILD)/refresh_bad/hqs_decision.sv
	@! $(call bench_run,$(filter-out rtl/hqs_decision.sv,$(RTL)) $(BUILD)/refresh_bad/hqs_decision.sv,+test=refresh,$(BUILD)/refresh_bad)
	@echo "test-refresh-run: failed as it must"

# Sustained workload on each seed of SEEDS, outside CI
SEEDS ?= $(shell seq 1 40)
workload-seeds:
	@mkdir -p $(BUILD)/workload_seeds; failed=0; \
	for seed in $(SEEDS); do \
	  log=$(BUILD)/workload_seeds/seed_$$seed.log; \
	  timeout 600 $(call simulate_rtl,hqs_tb) $(RTL) $(wildcard tb/macros/*.sv) $(BENCH_SOURCES) \
	    +test=workload +seed=$$seed > $$log 2>&1; \
	  window=$$(grep -h 'window ends after' $$log | sed 's/.*window ends after \([0-9]*\) cycles.*/\1/'); \
	  echo "seed $$seed: $$(grep -h '^FIGURE' $$log | cut -d' ' -f3) cycles per decision over" \
	    "$${window:-1000} cycles, $$(tail -1 $$log)"; \
	  [ "$$(tail -1 $$log)" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "workload-seeds: $$failed of $(words $(SEEDS)) seeds failed"; [ $$failed -eq 0 ]

# bench_run_with SOURCES BENCH PLUSARGS FOLDER
define bench_run_with
	( mkdir -p $(4); \
	  timeout 900 $(call simulate_rtl,hqs_tb) $(1) $(wildcard tb/macros/*.sv) $(2) $(3) \
	  > $(4)/bench.log 2>&1; status=$$?; grep -v "MAC [0-9]: largest" $(4)/bench.log | tail -40; \
	  [ $$status -eq 0 ] && [ "$$(tail -1 $(4)/bench.log)" = "BENCH PASS" ] )
endef

# bench_run SOURCES PLUSARGS FOLDER
define bench_run
	( mkdir -p $(3); \
	  timeout 900 $(call simulate_rtl,hqs_tb) $(1) $(wildcard tb/macros/*.sv) $(BENCH_SOURCES) $(2) \
	  > $(3)/bench.log 2>&1; status=$$?; grep -v "MAC [0-9]: largest" $(3)/bench.log | tail -40; \
	  [ $$status -eq 0 ] && [ "$$(tail -1 $(3)/bench.log)" = "BENCH PASS" ] )
endef

# Scan shift of a level's netlist through every chain; SCAN_SLICE_NETLIST is
# also the slice of the top
SCAN_SLICE_NETLIST ?= $(SLICE)/6_final.v
SCAN_TOP_NETLIST   ?= $(TOP)/6_final.v
.PHONY: scan-sim-slice scan-sim-top test-scan-sim
scan-sim-slice: $(SCAN_SLICE_NETLIST)
	@$(call scan_shift,hqs_slice,$(SCAN_SLICE_NETLIST),,$(BUILD)/scan_slice)

scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	@$(call scan_shift,hqs_top,$(SCAN_TOP_NETLIST),--block-netlist $(SCAN_SLICE_NETLIST),$(BUILD)/scan_top)

# The scan shift check must fail on a slice netlist with one chain cut
test-scan-sim: $(SLICE)/6_final.v
	@echo "test-scan-sim: the scan shift check must fail on a slice netlist with one chain cut"
	@mkdir -p $(BUILD)/scan_cut
	@sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(SLICE)/6_final.v > $(BUILD)/scan_cut/6_final.v
	@! $(call scan_shift,hqs_slice,$(BUILD)/scan_cut/6_final.v,,$(BUILD)/scan_cut)
	@echo "test-scan-sim: failed as it must"

# scan_shift LEVEL NETLIST OPTIONS FOLDER
define scan_shift
	python3 tb/scan_shift.py --level $(1) --netlist $(2) $(3) --work $(4) --bench tb/hqs_scan_tb.sv \
	  --cells $(FLOW_HOME)/platforms/asap7/verilog/stdcell --macros tb/macros \
	  --simulator "$(call simulate_netlist,hqs_scan_tb)"
endef

# Coverage of all bench runs at both levels, by the sign-off command
.PHONY: coverage
coverage:
	@status=0; \
	signoff run signoff/hqs_top.toml --only coverage --out $(BUILD)/coverage_top || status=1; \
	signoff run signoff/hqs_slice.toml --only coverage --out $(BUILD)/coverage_slice || status=1; \
	exit $$status

# The bench's runs of the RTL at another size, outside CI, each a run of its
# own: make bench-size SUBSCRIBERS=512
BENCH_TESTS ?= workload burst latency core_reset cfg_reset backpressure cfg_traffic dual_rate park_heavy \
               one_bank weights single_packet
.PHONY: bench-size
bench-size: $(SIZE_PACKAGE)
	@[ -n "$(SUBSCRIBERS)" ] || { echo "bench-size: give SUBSCRIBERS"; exit 1; }
	@mkdir -p $(BUILD)/bench_$(SUBSCRIBERS)
	@passed=0; failed=0; for test in $(BENCH_TESTS); do \
	  log=$(BUILD)/bench_$(SUBSCRIBERS)/$$test.log; \
	  timeout 1800 $(call simulate_rtl,hqs_tb) $(RTL) $(wildcard tb/macros/*.sv) \
	    model/hqs_model.sv tb/hqs_tb_agents.sv tb/hqs_tb.sv +test=$$test > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log; then passed=$$((passed + 1)); echo "bench-size: $$test passed"; \
	  else failed=$$((failed + 1)); echo "bench-size: $$test FAILED, see $$log"; fi; \
	done; echo "bench-size: $(SUBSCRIBERS) subscribers"; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
