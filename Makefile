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
checks: check-withdrawn test-checks check-flow check-route clock-report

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

$(SLICE)/3_place.odb: $(SLICE)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_groups.tcl flow/settings.tcl
	@start=$(now); $(call lay_out,hqs_slice,flow/place.tcl,3_place) && echo "place hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "^worst slack|^tns|^Design area|GRT-9010|overflow" $(SLICE)/3_place.log

$(SLICE)/4_cts.odb: $(SLICE)/3_place.odb flow/cts.tcl flow/settings.tcl tools/cts_options.tcl
	@start=$(now); $(call lay_out,hqs_slice,flow/cts.tcl,4_cts) && echo "cts hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "CTS-0901|^worst slack|^tns" $(SLICE)/4_cts.log

$(SLICE)/5_3_route.odb: $(SLICE)/4_cts.odb flow/route.tcl flow/settings.tcl
	@start=$(now); $(call lay_out,hqs_slice,flow/route.tcl,5_route) && echo "route hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "GRT-9010|^worst slack|^tns|DRT-0199" $(SLICE)/5_route.log | tail -4

$(SLICE)/5_4_eco.odb: $(SLICE)/5_3_route.odb flow/eco.tcl flow/settings.tcl tools/eco_options.tcl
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

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_groups.tcl flow/top_scan_groups.tcl flow/settings.tcl
	@start=$(now); $(call lay_out,hqs_top,flow/place.tcl,3_place) && echo "place hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "^worst slack|^tns|^Design area|GRT-9010|overflow" $(TOP)/3_place.log

$(TOP)/4_cts.odb: $(TOP)/3_place.odb flow/cts.tcl flow/top_clock.tcl flow/balance_slices.tcl flow/settings.tcl \
  tools/cts_options.tcl $(SLICE)/hqs_slice_clocks_slow.txt
	@start=$(now); $(call lay_out,hqs_top,flow/cts.tcl,4_cts,HQS_TOP_CLOCK=$(TOP_CLOCK)) && echo "cts hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "CTS-0901|^worst slack|^tns" $(TOP)/4_cts.log

$(TOP)/5_3_route.odb: $(TOP)/4_cts.odb flow/route.tcl flow/settings.tcl
	@start=$(now); $(call lay_out,hqs_top,flow/route.tcl,5_route) && echo "route hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "GRT-9010|^worst slack|^tns|DRT-0199" $(TOP)/5_route.log | tail -4

$(TOP)/5_4_eco.odb: $(TOP)/5_3_route.odb flow/eco.tcl flow/settings.tcl tools/eco_options.tcl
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

# The ECO's tree prints no slack from the wrapper that times a Liberty view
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
	@echo "test-checks: every check failed as it must"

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

# Release 1.1: a functional ECO on release 1.0's routed slice. rtl/, tb/,
# model/, flow/ and constraints/ stay as release 1.0 left them, so that the
# rules above rebuild its databases. The ECO's sources are copies with the
# patches of eco/ applied, and its build is a tree of its own, in which the
# slice is the ECO'd database and the top keeps release 1.0's layout.
ECO_BUILD := $(BUILD)/eco1
ECO_SRC   := $(ECO_BUILD)/src
ECO_SLICE := $(ECO_BUILD)/hqs_slice
ECO_TOP   := $(ECO_BUILD)/hqs_top
ECO_RTL   := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))
ECO_SLICE_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SLICE_RTL))
ECO_BENCH := $(ECO_SRC)/model/hqs_model.sv $(ECO_SRC)/tb/hqs_tb_agents.sv $(ECO_SRC)/tb/hqs_tb.sv

.PHONY: eco eco-sources eco-checks eco-check-floorplan eco-equivalence eco-function inflight-run \
        inflight-run-release wrap-run test-wrap-run signoff-frozen

# Patched copies of the RTL, and of the testbench and model
eco-sources: $(ECO_SRC)/patched
$(ECO_SRC)/patched: $(ECO_SRC)/rtl.patched $(ECO_SRC)/tb.patched
	touch $@

$(ECO_SRC)/rtl.patched: $(wildcard rtl/*.sv) eco/rtl.patch
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s < eco/rtl.patch
	touch $@

$(ECO_SRC)/tb.patched: $(wildcard tb/*.sv tb/*.py tb/macros/*.sv model/*.sv) eco/tb.patch
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r tb model $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s < eco/tb.patch
	touch $@

# Synthesis of the patched slice, the routed slice's scan structure laid
# onto it, and the routed netlist with the cones of the registers whose
# logic changed taken from it
$(ECO_SLICE)/synth.v: $(ECO_SRC)/rtl.patched constraints/hqs_slice.func.sdc tools/synth.tcl $(KIT)/lef.list
	@mkdir -p $(ECO_SLICE)
	@start=$(now); $(call synthesize_into,hqs_slice,$(ECO_SLICE),$(ECO_SLICE_RTL)) && echo "eco synth hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt

$(ECO_SLICE)/scan_table.txt: $(SLICE)/6_final.odb eco/scan_table.tcl
	@mkdir -p $(ECO_SLICE)
	$(call lay_out_in,hqs_slice,$(ECO_SLICE),eco/scan_table.tcl,scan_table,HQS_START=$(SLICE)/6_final.odb HQS_TABLE=$@)

$(ECO_SLICE)/target.v: $(ECO_SLICE)/synth.v $(ECO_SLICE)/scan_table.txt eco/target_netlist.tcl
	$(call lay_out_in,hqs_slice,$(ECO_SLICE),eco/target_netlist.tcl,target_netlist,HQS_SYNTH=$(ECO_SLICE)/synth.v HQS_TABLE=$(ECO_SLICE)/scan_table.txt HQS_TARGET=$@)

$(ECO_SLICE)/merged.v: $(ECO_SLICE)/target.v $(SLICE)/6_final.v eco/merge_netlist.py tools/compare_netlists.tcl
	python3 eco/merge_netlist.py --routed $(SLICE)/6_final.v --patched $(ECO_SLICE)/target.v \
	  --compare "$(COMPARE) hqs_slice $(KIT)" --liberty-list $(KIT)/liberty_slow.list \
	  --work $(ECO_SLICE)/merge --output $@ > $(ECO_SLICE)/merge.log 2>&1 || { tail -20 $(ECO_SLICE)/merge.log; exit 1; }
	@grep "^merge_netlist:" $(ECO_SLICE)/merge.log

# The ECO stage on the routed slice, then the final stage of the flow on it
$(ECO_SLICE)/5_4_eco.odb: $(ECO_SLICE)/merged.v $(SLICE)/6_final.odb eco/eco1.tcl flow/settings.tcl \
  tools/eco_netlist.tcl tools/eco_options.tcl
	@start=$(now); $(call lay_out_in,hqs_slice,$(ECO_SLICE),eco/eco1.tcl,5_4_eco,HQS_START=$(SLICE)/6_final.odb HQS_TARGET=$(ECO_SLICE)/merged.v) && echo "eco hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt
	@grep -E "^eco: " $(ECO_SLICE)/5_4_eco.log

$(ECO_SLICE)/6_final.odb: $(ECO_SLICE)/5_4_eco.odb flow/final.tcl
	cp $(SLICE)/5_route.log $(SLICE)/scan_chains.txt $(ECO_SLICE)/
	$(call lay_out_in,hqs_slice,$(ECO_SLICE),flow/final.tcl,6_final)
	@grep -E "^worst slack|^tns" $(ECO_SLICE)/6_final.log

# The top as release 1.0 laid it out, and the kit lists
ECO_TOP_FILES := synth.v 3_place.odb 3_place.def 5_route.log 5_4_eco.log 6_final.log 6_final.odb 6_final.def \
                 6_final.v 6_final.spef 6_final.sdc scan_chains.txt
$(ECO_TOP)/copied: $(addprefix $(TOP)/,$(ECO_TOP_FILES))
	@mkdir -p $(ECO_TOP)
	cp $^ $(ECO_TOP)/
	rm -rf $(ECO_TOP)/hints
	cp -r $(TOP)/hints $(ECO_TOP)/
	touch $@

# Make in the ECO's tree takes these as built, without their rules
ECO_OLD := $(addprefix -o ,$(ECO_SLICE)/synth.v $(ECO_SLICE)/5_4_eco.odb $(ECO_SLICE)/6_final.odb \
           $(addprefix $(ECO_TOP)/,synth.v 3_place.odb 6_final.odb))
ECO_MAKE := $(MAKE) BUILD=$(ECO_BUILD) KIT=$(KIT) RTL="$(ECO_RTL)" READ_TIMING_SCRIPT=eco/read_timing_views.tcl $(ECO_OLD)

# The ECO'd slice to GDS with its views, and the top's GDS and views with it
eco: $(ECO_SLICE)/6_final.odb $(ECO_TOP)/copied
	$(ECO_MAKE) $(ECO_SLICE)/hqs_slice.lef
	$(ECO_MAKE) $(ECO_TOP)/6_final.gds $(ECO_TOP)/hqs_top.lef

# The project's own checks on the ECO'd build
eco-checks: eco eco-check-floorplan eco-equivalence eco-check-top
	$(ECO_MAKE) check-route views flat-timing scan-sim-slice scan-sim-top clock-report reset-check
	$(MAKE) equivalence-slice

# The top's layout must be release 1.0's
.PHONY: eco-check-top
eco-check-top: $(ECO_TOP)/copied
	@for file in 6_final.def 6_final.v 6_final.spef; do \
	  cmp $(TOP)/$$file $(ECO_TOP)/$$file || { echo "eco-check-top: FAIL, $$file differs from release 1.0's"; exit 1; }; \
	done; echo "eco-check-top: PASS, the top's DEF, netlist and SPEF are release 1.0's"

eco-check-floorplan: eco $(ECO_SLICE)/6_final_cells.def
	$(call check,flow/check_floorplan.tcl,$(ECO_SLICE)/check_floorplan.log,HQS_DESIGN=hqs_slice HQS_WORK=$(ECO_SLICE) HQS_DEF=$(ECO_SLICE)/6_final_cells.def)
	$(call check,flow/check_floorplan.tcl,$(ECO_TOP)/check_floorplan.log,HQS_DESIGN=hqs_top HQS_WORK=$(ECO_TOP) HQS_BLOCK_LEFS=$(ECO_SLICE)/hqs_slice.lef)

# The floorplan check counts placed cells: the routed ECO'd slice without fill
$(ECO_SLICE)/6_final_cells.def: $(ECO_SLICE)/6_final.odb eco/cells_def.tcl
	$(call lay_out_in,hqs_slice,$(ECO_SLICE),eco/cells_def.tcl,cells_def)

# Nets of the ECO'd slice whose pins or wires differ from release 1.0's
# routed slice, set against the ECO stage's list of rerouted nets
.PHONY: eco-net-diff test-eco-net-diff
eco-net-diff: eco
	python3 eco/net_diff.py $(SLICE)/6_final.def $(ECO_SLICE)/6_final.def \
	  $(ECO_SLICE)/eco_changes.txt $(ECO_SLICE)/net_diff.txt

# The comparison must stop on a DEF whose NETS count differs from its nets
test-eco-net-diff:
	@echo "test-eco-net-diff: the net comparison must fail on tests/cases/net_diff_bad.def"
	@mkdir -p $(BUILD)/net_diff_bad
	@python3 eco/net_diff.py tests/cases/net_diff_start.def tests/cases/net_diff_start.def \
	  tests/cases/net_diff_changes.txt $(BUILD)/net_diff_bad/good.txt
	@! python3 eco/net_diff.py tests/cases/net_diff_start.def tests/cases/net_diff_bad.def \
	  tests/cases/net_diff_changes.txt $(BUILD)/net_diff_bad/bad.txt
	@echo "test-eco-net-diff: failed as it must"

# Scan shift of every chain and flat timing of the ECO'd build
.PHONY: eco-scan eco-flat coverage-eco
eco-scan: eco
	$(ECO_MAKE) scan-sim-slice scan-sim-top

eco-flat: eco
	$(ECO_MAKE) flat-timing

# Coverage of all bench runs of release 1.1 at both levels
coverage-eco: $(ECO_SRC)/patched
	@status=0; \
	signoff run signoff/hqs_top_eco1.toml --only coverage --out $(BUILD)/coverage_top_eco1 || status=1; \
	signoff run signoff/hqs_slice_eco1.toml --only coverage --out $(BUILD)/coverage_slice_eco1 || status=1; \
	exit $$status

# The pictures of runs/ that the ECO changes, from its build
.PHONY: eco-pictures
eco-pictures: eco
	rm -f runs/hqs_slice_route.png runs/hqs_top_gds.png
	$(ECO_MAKE) runs/hqs_slice_route.png runs/hqs_top_gds.png

# The ECO'd slice netlist against the patched RTL
eco-equivalence: eco
	@$(call prove,hqs_slice,$(ECO_SLICE),$(ECO_SLICE_RTL))

# The sign-off command's function checks of the ECO's configurations
eco-function: $(ECO_SRC)/patched
	$(MAKE) -j2 function-slice-eco function-top-eco

.PHONY: function-slice-eco function-top-eco
function-slice-eco:
	signoff run signoff/hqs_slice_eco1.toml --only lock,design,bench --out $(BUILD)/function_slice_eco1

function-top-eco:
	signoff run signoff/hqs_top_eco1.toml --only lock,design,bench --out $(BUILD)/function_top_eco1

# The in-flight case alone, on the patched RTL, and on release 1.0's RTL,
# where it must fail
inflight-run: $(ECO_SRC)/patched
	@$(call bench_run_with,$(ECO_RTL),$(ECO_BENCH),+test=inflight,$(BUILD)/inflight_run)

inflight-run-release: $(ECO_SRC)/patched
	@echo "inflight-run-release: the in-flight case must fail on release 1.0's RTL"
	@! $(call bench_run_with,$(RTL),$(ECO_BENCH),+test=inflight,$(BUILD)/inflight_release)
	@echo "inflight-run-release: failed as it must"

# Across the timestamp's wrap from 3,000 ticks before it, with nodes parked
# at each level of the wheel and idle across it, 1,162,254 cycles. The
# start module moves every slice's timestamp after the reset.
WRAP_START := 16774216
wrap-run: $(ECO_SRC)/patched
	@$(call bench_run_with,$(ECO_RTL) $(ECO_SRC)/tb/hqs_wrap_start.sv,$(ECO_BENCH),+test=wrap +timestamp_start=$(WRAP_START),$(BUILD)/wrap_run)

# The same run on release 1.0's RTL, with release 1.1's testbench; not in
# the test command
.PHONY: wrap-run-release
wrap-run-release: $(ECO_SRC)/patched
	@$(call bench_run_with,$(RTL) $(ECO_SRC)/tb/hqs_wrap_start.sv,$(ECO_BENCH),+test=wrap +timestamp_start=$(WRAP_START),$(BUILD)/wrap_run_release)

# Weight-0 classes beside weighted ones in the in-flight session, on the
# patched RTL and on release 1.0's RTL with release 1.1's testbench; not in
# the test command. Both exit non-zero: both releases lose slots here; see
# the design review rows E2 to E4.
.PHONY: weight0-run weight0-run-release
weight0-run: $(ECO_SRC)/patched
	@$(call bench_run_with,$(ECO_RTL),$(ECO_BENCH),+test=weight0,$(BUILD)/weight0_run)

weight0-run-release: $(ECO_SRC)/patched
	@$(call bench_run_with,$(RTL),$(ECO_BENCH),+test=weight0,$(BUILD)/weight0_release)

# The wrap run must fail on a slice whose elapsed time stops at the wrap
test-wrap-run: $(ECO_SRC)/patched
	@echo "test-wrap-run: the wrap run must fail on a slice without modular elapsed time"
	@mkdir -p $(BUILD)/wrap_bad
	@sed -f tests/cases/hqs_decision_no_wrap.sed $(ECO_SRC)/rtl/hqs_decision.sv > $(BUILD)/wrap_bad/hqs_decision.sv
	@! cmp -s $(ECO_SRC)/rtl/hqs_decision.sv $(BUILD)/wrap_bad/hqs_decision.sv
	@! $(call bench_run_with,$(filter-out $(ECO_SRC)/rtl/hqs_decision.sv,$(ECO_RTL)) $(BUILD)/wrap_bad/hqs_decision.sv $(ECO_SRC)/tb/hqs_wrap_start.sv,$(ECO_BENCH),+test=wrap +timestamp_start=$(WRAP_START),$(BUILD)/wrap_bad)
	@echo "test-wrap-run: failed as it must"

# The in-flight case on a routed slice netlist under the top's RTL: it must
# pass on the ECO'd slice and fail on release 1.0's
ECO_TOP_RTL := $(filter-out $(ECO_SLICE_RTL),$(ECO_RTL)) $(ECO_SRC)/rtl/hqs_size_pkg.sv $(ECO_SRC)/rtl/hqs_clock_gate.sv
.PHONY: inflight-netlist
inflight-netlist: $(ECO_SLICE)/6_final.v $(SLICE)/6_final.v $(ECO_SRC)/patched
	@mkdir -p $(ECO_BUILD)/inflight_netlist
	@for flavour in L SL R; do for model in $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model; echo; done; done > $(ECO_BUILD)/inflight_netlist/cells.v
	@echo "inflight-netlist: the ECO'd slice netlist must pass"
	@$(call bench_netlist,$(ECO_TOP_RTL) $(ECO_SLICE)/6_final.v,+test=inflight,$(ECO_BUILD)/inflight_netlist/eco)
	@echo "inflight-netlist: release 1.0's routed slice netlist must fail"
	@! $(call bench_netlist,$(ECO_TOP_RTL) $(SLICE)/6_final.v,+test=inflight,$(ECO_BUILD)/inflight_netlist/release)
	@echo "inflight-netlist: failed as it must"

# bench_netlist SOURCES PLUSARGS FOLDER: the ECO's bench on sources that
# hold a slice netlist, with the kit's cell models and their timing off
define bench_netlist
	( mkdir -p $(3); \
	  timeout 900 $(call simulate_gates,hqs_tb) $(1) \
	    $(ECO_BUILD)/inflight_netlist/cells.v $(wildcard tb/macros/*.sv) $(ECO_BENCH) $(2) \
	  > $(3)/bench.log 2>&1; status=$$?; grep -v "MAC [0-9]: largest" $(3)/bench.log | tail -14; \
	  [ $$status -eq 0 ] && [ "$$(tail -1 $(3)/bench.log)" = "BENCH PASS" ] )
endef

# Sign-off: release 1.0 rebuilt with the project's own checks, then the ECO
# with its own checks, and the sign-off command on the ECO'd slice and then
# the top, whole. The patched testbench and model are a prerequisite: both
# configurations name them. The top's power, IR and levels checks read the
# slice's sign-off report, so the slice's run comes first.
.PHONY: signoff
# RECORD=--record renews runs/signoff.csv from this run, after a change
# that moves the main figures. RELEASE=--release applies the release bars,
# under which no item may stay open and the figures are compared with
# runs/signoff.csv, so it can't be given together with RECORD.
RECORD ?=
RELEASE ?=
signoff: flow flat-timing scan-sim-slice scan-sim-top reset-check eco-checks $(ECO_SRC)/patched
	@status=0; \
	signoff run signoff/hqs_slice_eco1.toml -j $(THREADS) $(RECORD) $(RELEASE) || status=1; \
	signoff run signoff/hqs_top_eco1.toml -j $(THREADS) $(RECORD) $(RELEASE) || status=1; \
	exit $$status

# The sign-off command on release 1.0's configurations
signoff-frozen: flow flat-timing scan-sim-slice scan-sim-top reset-check
	@status=0; \
	signoff run signoff/hqs_slice.toml -j $(THREADS) $(RECORD) $(RELEASE) || status=1; \
	signoff run signoff/hqs_top.toml -j $(THREADS) $(RECORD) $(RELEASE) || status=1; \
	exit $$status

# Test command: the sign-off lock, the design and testbench checks of both
# levels, and the project's own checks on bad inputs
.PHONY: test lock function function-top function-slice
test: lock function-all test-checks reset-check test-reset-check refresh-run test-refresh-run late-enable-run \
      inflight-run inflight-run-release wrap-run test-wrap-run test-eco-net-diff

lock:
	signoff lock

function:
	$(MAKE) -j2 function-top function-slice

# Both releases' configurations side by side
.PHONY: function-all
function-all: $(ECO_SRC)/patched
	$(MAKE) -j4 function-top function-slice function-slice-eco function-top-eco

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
