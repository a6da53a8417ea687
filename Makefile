# Hearst-HQS build

BUILD   ?= build
THREADS ?= 4
KIT     := $(BUILD)/kit
RTL     := $(sort $(wildcard rtl/*.sv))
TOP_RTL := $(addprefix rtl/,$(addsuffix .sv,hqs_top hqs_axi_slave hqs_cfg_decode hqs_clock_divider \
           hqs_event_router hqs_port_level hqs_cmd_merge hqs_bus_stage hqs_bus_register hqs_reset_pipeline))
SLICE_RTL := $(filter-out $(TOP_RTL),$(RTL))
SLICE   := $(BUILD)/hqs_slice
TOP     := $(BUILD)/hqs_top

include tools/tools.mk

# Record the time of each step in $(BUILD)/times.txt
now = $$(date +%s)

.PHONY: flow kit synth place abstract pictures checks check-flow check-withdrawn check-slack \
        test-checks equivalence equivalence-slice equivalence-top clean-flow tool-versions tools-check

# Both levels through placement, with the checks that CI runs
flow: place checks

kit: $(KIT)/lef.list
synth: $(SLICE)/synth.v $(TOP)/synth.v
place: $(SLICE)/3_place.odb $(TOP)/3_place.odb
abstract: $(SLICE)/hqs_slice.lef
pictures: runs/hqs_slice_place.png runs/hqs_top_place.png
checks: check-withdrawn test-checks check-flow

# Kit lists
$(KIT)/lef.list: flow/kit_setup.tcl
	tclsh flow/kit_setup.tcl $(KIT)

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

# Slice views for the top, one corner a session. SLICE_VIEW=2_floorplan
# takes them from the floorplan, for a top run while the slice does not place.
SLICE_VIEW ?= 3_place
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

# Pictures of the placed levels
runs/hqs_slice_place.png: $(SLICE)/3_place.odb flow/picture.tcl
	$(call draw,$(SLICE)/3_place.def,$@)

runs/hqs_top_place.png: $(TOP)/3_place.odb flow/picture.tcl
	$(call draw,$(TOP)/3_place.def,$@,$(SLICE)/hqs_slice.lef)

# Checks of the placed levels against the floorplan and scan targets
check-flow: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	$(call check,flow/check_floorplan.tcl,$(SLICE)/check_floorplan.log,HQS_DESIGN=hqs_slice HQS_WORK=$(SLICE))
	$(call check,flow/check_floorplan.tcl,$(TOP)/check_floorplan.log,HQS_DESIGN=hqs_top HQS_WORK=$(TOP) HQS_BLOCK_LEFS=$(SLICE)/hqs_slice.lef)

# Setup slack of both placed levels, negative only where signoff/pending lists it
check-slack: $(SLICE)/3_place.odb $(TOP)/3_place.odb
	tclsh flow/check_slack.tcl $(BUILD) hqs_slice hqs_top

# No build may name the withdrawn memory
check-withdrawn: $(KIT)/lef.list
	tclsh flow/check_withdrawn.tcl $(KIT) $(wildcard $(SLICE)/*.v $(SLICE)/*.def $(TOP)/*.v $(TOP)/*.def)

# Each check must fail on a bad input
test-checks: $(KIT)/lef.list
	@echo "test-checks: the withdrawn-memory check must fail on tests/cases/withdrawn_memory.v"
	@! tclsh flow/check_withdrawn.tcl $(KIT) tests/cases/withdrawn_memory.v
	@echo "test-checks: the floorplan check must fail on tests/cases/slice_bad_floorplan.def"
	@! $(call check,flow/check_floorplan.tcl,$(BUILD)/check_bad_floorplan.log,HQS_DESIGN=hqs_slice HQS_WORK=$(SLICE) HQS_DEF=tests/cases/slice_bad_floorplan.def)
	@echo "test-checks: the slack check must fail on tests/cases/negative_slack.rpt"
	@! tclsh flow/check_slack.tcl $(BUILD) tests/cases/negative_slack.rpt
	@echo "test-checks: every check failed as it must"

# Equivalence of each level's last netlist with the RTL, scan held off
equivalence: equivalence-slice equivalence-top

$(SLICE)/3_place.v: $(SLICE)/3_place.odb flow/write_netlist.tcl
	$(call lay_out,hqs_slice,flow/write_netlist.tcl,write_netlist)

$(TOP)/3_place.v: $(TOP)/3_place.odb flow/write_netlist.tcl
	$(call lay_out,hqs_top,flow/write_netlist.tcl,write_netlist)

equivalence-slice: $(SLICE)/3_place.v tools/equivalence.tcl
	@start=$(now); $(call prove,hqs_slice,$(SLICE),$(SLICE_RTL)) && echo "equivalence hqs_slice $$(( $(now) - start )) s" >> $(BUILD)/times.txt

equivalence-top: $(TOP)/3_place.v tools/equivalence.tcl
	@start=$(now); $(call prove,hqs_top,$(TOP),$(RTL)) && echo "equivalence hqs_top $$(( $(now) - start )) s" >> $(BUILD)/times.txt

clean-flow:
	rm -rf $(SLICE) $(TOP) $(BUILD)/times.txt

# Test command: the sign-off lock, the design and testbench checks of both
# levels, and the project's own checks on bad inputs
.PHONY: test lock function function-top function-slice
test: lock function test-checks

lock:
	signoff lock

function:
	$(MAKE) -j2 function-top function-slice

function-top:
	signoff run signoff/hqs_top.toml --only lock,design,bench

function-slice:
	signoff run signoff/hqs_slice.toml --only lock,design,bench
