SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# synthesis; $(1) may give top-level parameters as NAME=VALUE
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_DONT_USE := DFFHQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL

define run_synthesis
mkdir -p $(@D)
DESIGN=$(DESIGN) SYNTH_DIR=$(@D) THREADS=$(THREADS) SYNTH_SDC=$(FUNC_SDC) $(if $(1),SYNTH_PARAMETERS="$(1)") \
SYNTH_LIBS="$(LIBS_SS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
$(SYNTH) --run-record $(@D)/run.json $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 \
  || { tail -n 40 $(@D)/synth.log; exit 1; }
endef

# equivalence: $(1) names the check, $(2) is the netlist, $(3) the stages that guide the proof, $(4) the
# outputs that both sides leave out
# EQUIV_RTL_REVISION names a commit whose RTL is the reference, for a netlist built before the working
# tree changed.
EQUIV_RTL_REVISION ?=

define run_equivalence
DESIGN=$(DESIGN) THREADS=$(THREADS) SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) EQCHECK_LIBS="$(LIBS_SS)" \
SYNTH_RECORD=$(BUILD)/synth/run.json RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" \
tools/eqcheck.sh $(5) $(addprefix --remove-port ,$(4)) $(if $(EQUIV_RTL_REVISION),--rtl-revision $(EQUIV_RTL_REVISION)) \
  $(BUILD)/eqcheck-$(1) $(2) $(3)
endef

# the same on a broken netlist, passing only where the checker shows a difference
expect_difference = $(call run_equivalence,$(1),$(2),$(3),$(4),--expect-difference)

# layout: $(1) names the stage, whose script flow/$(1).tcl reads $< and writes into $(BUILD)/$(1)
define run_layout
mkdir -p $(BUILD)/$(1)
DESIGN=$(DESIGN) THREADS=$(THREADS) STAGE_INPUT=$< STAGE_DIR=$(BUILD)/$(1) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
LAYOUT_CONFIG=$(LAYOUT_CONFIG) \
$(PNR) -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(1).log flow/$(1).tcl > /dev/null \
  || { tail -n 40 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

# four-state simulation of a testbench from X: $(1) is the top, $(2) the sources
four_state_simulation = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --seed 1 --top $(1) $(2)

# the same with several tops, as where a second top holds defparams
simulation_with_tops = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --seed 1 $(addprefix --top ,$(1)) $(2)

# a layout script outside the stage chain: $(1) the script, $(2) the input database, $(3) the folder, $(4)
# more environment
define run_layout_script
mkdir -p $(3)
DESIGN=$(DESIGN) THREADS=$(THREADS) STAGE_INPUT=$(2) STAGE_DIR=$(3) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) $(4) \
LAYOUT_CONFIG=$(LAYOUT_CONFIG) \
$(PNR) -exit -no_splash -threads $(THREADS) -log $(3)/$(basename $(notdir $(1))).log $(1) > /dev/null \
  || { tail -n 40 $(3)/$(basename $(notdir $(1))).log; exit 1; }
endef
