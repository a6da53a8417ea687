# Tools of the flow

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck
VIEWER      := openroad

# Every tool of the flow must be installed
tools-check:
	@for tool in $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE) $(VIEWER) tclsh; do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is missing"; exit 1; }; \
	done; echo "tools-check: every tool found"

# Versions, for the run records
tool-versions:
	@$(SYNTHESIS) --version
	@$(LAYOUT) -version
	@$(EQUIVALENCE) --version
	@$(SIMULATOR) --version

# synthesize LEVEL SOURCES [ENV]: netlist of one level into $(BUILD)/LEVEL
define synthesize
	HQS_DESIGN=$(1) HQS_KIT=$(KIT) HQS_OUTPUT=$(BUILD)/$(1) HQS_THREADS=$(THREADS) \
	HQS_SDC=constraints/$(1).func.sdc HQS_SOURCES="$(2)" $(3) \
	$(SYNTHESIS) --run-record $(BUILD)/$(1)/synth.run.json tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	|| { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
endef

# lay_out LEVEL SCRIPT LOG [ENV]: one layout stage of a level
define lay_out
	HQS_DESIGN=$(1) HQS_KIT=$(KIT) HQS_WORK=$(BUILD)/$(1) HQS_THREADS=$(THREADS) $(4) \
	$(LAYOUT) -exit $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	|| { tail -30 $(BUILD)/$(1)/$(3).log; exit 1; }
endef

# draw DEF IMAGE [BLOCK-LEFS]: a picture of a layout
define draw
	HQS_KIT=$(KIT) HQS_DEF=$(1) HQS_IMAGE=$(2) HQS_BLOCK_LEFS="$(3)" QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -exit -no_init flow/picture.tcl > $(BUILD)/$(notdir $(2)).log 2>&1 \
	|| { tail -30 $(BUILD)/$(notdir $(2)).log; exit 1; }
endef

# check SCRIPT LOG [ENV]: a check in a plain layout session
define check
	HQS_KIT=$(KIT) $(3) $(VIEWER) -exit -no_init $(1) > $(2) 2>&1; status=$$?; cat $(2) | grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components' ; exit $$status
endef

# prove LEVEL FOLDER SOURCES: equivalence of the level's placed netlist with the RTL
define prove
	HQS_THREADS=$(THREADS) tclsh tools/equivalence.tcl $(1) $(2)/synth.v $(2)/6_final.v $(KIT) $(2)/hints $(3) \
	> $(2)/equivalence.log 2>&1 || { tail -30 $(2)/equivalence.log; exit 1; }; tail -1 $(2)/equivalence.log
endef

# simulate_rtl BENCH: four-state run of the bench BENCH on the sources that follow
simulate_rtl = $(SIMULATOR) sim --threads 1 --timescale 1ns/1ps --top $(1)

# simulate_netlist BENCH: the same on netlists with kit cells, their timing off; a file list follows
simulate_netlist = $(SIMULATOR) sim --threads 1 -nospecify --top $(1) -f

# synthesize_into LEVEL FOLDER SOURCES: netlist of one level into FOLDER
define synthesize_into
	HQS_DESIGN=$(1) HQS_KIT=$(KIT) HQS_OUTPUT=$(2) HQS_THREADS=$(THREADS) \
	HQS_SDC=constraints/$(1).func.sdc HQS_SOURCES="$(3)" \
	$(SYNTHESIS) --run-record $(2)/synth.run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; exit 1; }
endef

# lay_out_in LEVEL FOLDER SCRIPT LOG [ENV]: one layout step of a level whose
# work folder is FOLDER
define lay_out_in
	HQS_DESIGN=$(1) HQS_KIT=$(KIT) HQS_WORK=$(2) HQS_THREADS=$(THREADS) $(5) \
	$(LAYOUT) -exit $(3) > $(2)/$(4).log 2>&1 \
	|| { tail -30 $(2)/$(4).log; exit 1; }
endef

# Register-by-register comparison of two netlists: LEVEL KIT GOLDEN
# CANDIDATE FOLDER DIFFERENCES follow
COMPARE = env HQS_THREADS=$(THREADS) tclsh tools/compare_netlists.tcl

# simulate_gates BENCH: a four-state run on sources that hold netlists of kit
# cells, their timing off
simulate_gates = $(SIMULATOR) sim --threads 1 -nospecify --timescale 1ns/1ps --top $(1)
