DESIGN := pbd
BUILD := build/$(DESIGN)
THREADS ?= 4

include flow/platform.mk
include tools/tools.mk

# sources, as design.json lists them
design_list = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["$(1)"])')
ifneq ($(wildcard design.json),)
RTL_FILES := $(call design_list,files)
RTL_INCLUDES := $(call design_list,inc)
endif
FUNC_SDC := constraints/$(DESIGN)_func.sdc
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

.PHONY: all kit synth equiv-synth floorplan place cts route finish early signoff clean
.DELETE_ON_ERROR:

all: finish

# technology set-up
kit: $(KIT_STAMP)

$(KIT_STAMP): flow/make_kit.sh flow/platform.mk
	flow/make_kit.sh $(KIT_DIR) $(WITHDRAWN_MACROS)
	touch $@

# synthesis
synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/$(DESIGN).v: design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_STAMP)
	$(if $(RTL_FILES),,$(error design.json lists no RTL files))
	$(run_synthesis)

equiv-synth: $(BUILD)/synth/$(DESIGN).v
	$(call run_equivalence,synth,$<,$(BUILD)/synth/stages)

# layout, one database a stage
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
finish: $(BUILD)/final/$(DESIGN).odb

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl $(FUNC_SDC)
	$(call run_layout,floorplan)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb flow/place.tcl
	$(call run_layout,place)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/place/$(DESIGN).odb flow/cts.tcl
	$(call run_layout,cts)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/cts/$(DESIGN).odb flow/route.tcl
	$(call run_layout,route)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb flow/final.tcl
	$(call run_layout,final)

# sign-off
early: $(BUILD)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/$(DESIGN).def --out build/signoff/$(DESIGN).early

signoff: $(BUILD)/final/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN)

clean:
	rm -rf $(BUILD)

# clock tree, routing, ECO round and hand-off views
include tools/views.mk
PYTHON_EXE ?= python3
LAYOUT_SETTINGS := flow/corners.tcl flow/routing.tcl
FINAL := $(BUILD)/final/$(DESIGN)

.PHONY: eco handoff check-abstract check-abstract-bad

$(BUILD)/cts/$(DESIGN).odb: $(LAYOUT_SETTINGS) tools/clock_tree.tcl $(FUNC_SDC)
$(BUILD)/route/$(DESIGN).odb: $(LAYOUT_SETTINGS) $(FUNC_SDC)
$(BUILD)/final/$(DESIGN).odb: $(BUILD)/eco/$(DESIGN).odb
signoff: $(FINAL).gds

eco: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb flow/eco.tcl $(LAYOUT_SETTINGS) $(FUNC_SDC)
	$(call run_layout,eco)

handoff: $(FINAL).gds $(FINAL)_ss.lib $(FINAL)_ff.lib check-abstract

$(FINAL).gds: $(FINAL).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FINAL).def $@ > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/final/gds.log; exit 1; }

# timing views, one session a corner
$(FINAL)_%.lib: $(FINAL).odb flow/view.tcl flow/corners.tcl
	$(call run_view,$*)

# the abstract keeps the reserved M7 bands open, held against the final layout and against bad cases
check-abstract: $(FINAL).odb
	tclsh scripts/check_abstract.tcl $(FINAL).def $(FINAL).lef

ABSTRACT_BAD := tests/cases/abstract_bad

check-abstract-bad:
	out=$$(tclsh scripts/check_abstract.tcl $(ABSTRACT_BAD)/block.def $(ABSTRACT_BAD)/band_closed.lef); \
	  status=$$?; echo "$$out"; test $$status -eq 1 && echo "$$out" | grep -q "closes the reserved band"
	out=$$(tclsh scripts/check_abstract.tcl $(ABSTRACT_BAD)/block.def $(ABSTRACT_BAD)/strip_open.lef); \
	  status=$$?; echo "$$out"; test $$status -eq 1 && echo "$$out" | grep -q "outside the reserved bands"
