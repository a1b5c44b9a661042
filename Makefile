# CONFIG names the layout configuration: pbd, the released block, or pbd_compact, the same netlist on
# a smaller outline. Each builds into build/CONFIG, with its outline, macro places, pins and spare
# plan from flow/config/CONFIG.txt and its sign-off configuration signoff/CONFIG.toml.
CONFIG ?= pbd
DESIGN := pbd
BUILD := build/$(CONFIG)
THREADS ?= 4
LAYOUT_CONFIG := flow/config/$(CONFIG).txt
ifeq ($(wildcard $(LAYOUT_CONFIG)),)
$(error CONFIG=$(CONFIG) names no layout configuration $(LAYOUT_CONFIG))
endif
config_value = $(shell awk '$$1 == "$(1)" { print $$2 }' $(LAYOUT_CONFIG))
SPARE_PLAN := $(call config_value,spare_plan)
SIGNOFF_CONFIG := signoff/$(CONFIG).toml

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

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/synth/$(DESIGN).v flow/floorplan.tcl $(FUNC_SDC) flow/config.tcl $(LAYOUT_CONFIG)
	$(call run_layout,floorplan)

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/floorplan/$(DESIGN).odb flow/place.tcl flow/write_band.tcl $(BUILD)/spares/spares.txt flow/spare_cells.tcl $(SPARE_PLAN) $(LAYOUT_CONFIG)
	$(call run_layout,place)

# spare clusters, listed from the floorplan
$(BUILD)/spares/spares.txt: $(BUILD)/floorplan/$(DESIGN).odb flow/spares.tcl flow/spare_cells.tcl $(SPARE_PLAN) $(LAYOUT_CONFIG)
	$(call run_layout,spares)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/place/$(DESIGN).odb flow/cts.tcl flow/clock_balance.tcl flow/scan_restitch.tcl
	$(call run_layout,cts)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/cts/$(DESIGN).odb flow/route.tcl
	$(call run_layout,route)

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb flow/final.tcl
	$(call run_layout,final)

# sign-off
early: $(BUILD)/place/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(DESIGN).def --out build/signoff/$(CONFIG).early

# The whole sign-off, then the project's own checks. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv. Each part runs even when an earlier one
# fails, and the target fails if any did.
signoff: $(BUILD)/final/$(DESIGN).odb
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out build/signoff/$(CONFIG) || status=1; \
	$(MAKE) --no-print-directory checks CONFIG=$(CONFIG) || status=1; \
	$(MAKE) --no-print-directory check-floorplan CONFIG=$(CONFIG) || status=1; \
	$(MAKE) --no-print-directory check-abstract CONFIG=$(CONFIG) || status=1; \
	$(MAKE) --no-print-directory check-handoff-sdc CONFIG=$(CONFIG) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# clock tree, routing, ECO round and hand-off views
include tools/views.mk
PYTHON_EXE ?= python3
LAYOUT_SETTINGS := flow/timing.tcl flow/routing.tcl tools/hold_repair.tcl
FINAL := $(BUILD)/final/$(DESIGN)

.PHONY: eco handoff check-abstract check-abstract-bad check-handoff-sdc check-handoff-sdc-bad

$(BUILD)/cts/$(DESIGN).odb: $(LAYOUT_SETTINGS) tools/clock_tree.tcl $(FUNC_SDC)
$(BUILD)/route/$(DESIGN).odb: $(LAYOUT_SETTINGS) $(FUNC_SDC)
$(BUILD)/final/$(DESIGN).odb: $(BUILD)/eco/$(DESIGN).odb
signoff: $(FINAL).gds

eco: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/route/$(DESIGN).odb flow/eco.tcl $(LAYOUT_SETTINGS) $(FUNC_SDC) flow/config.tcl $(LAYOUT_CONFIG)
	$(call run_layout,eco)

# hand-off constraints and parasitics, by mode and corner
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(FINAL)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(FINAL)_$(mode)_$(corner).sdc))

handoff: $(FINAL).gds $(FINAL)_ss.lib $(FINAL)_ff.lib $(HANDOFF_SPEF) $(HANDOFF_SDC) check-abstract

$(FINAL).gds: $(FINAL).odb flow/gds.py
	$(PYTHON_EXE) flow/gds.py $(FINAL).def $@ > $(BUILD)/final/gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/final/gds.log; exit 1; }

# timing views, one session a corner
$(FINAL)_%.lib: $(FINAL).odb $(FINAL)_%.spef flow/view.tcl flow/timing.tcl
	$(call run_view,$*)

# Parasitics are extracted from the DEF by the open timer with the cut resistances that sign-off sets.
# The router's own extraction of this layout put the fabric clock's worst setup slack at SS 7.1 ps
# below sign-off's (831.5 against 838.6 ps), beyond the 2 ps that the hand-off check allows.
$(HANDOFF_SPEF) &: $(FINAL).odb flow/spef.tcl
	DESIGN=$(DESIGN) STAGE_DIR=$(BUILD)/final CORNERS="$(HANDOFF_CORNERS)" \
	openroad -exit -no_init -no_splash -threads $(THREADS) flow/spef.tcl > $(BUILD)/final/spef.log 2>&1 \
	  || { tail -n 20 $(BUILD)/final/spef.log; exit 1; }

# Liberty for the open timer: the kit's, with the sequential libraries as flow/timer_liberty.sh
# leaves them
TIMER_LIB_DIR := $(BUILD)/timer_lib
timer_libs = $(foreach lib,$(LIBS_$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(TIMER_LIB_DIR)/$(notdir $(lib)),$(lib)))
TIMER_LIBS := $(filter $(TIMER_LIB_DIR)/%,$(foreach corner,SS TT FF,$(call timer_libs,$(corner))))
timer_env = $(foreach corner,SS TT FF,LIBS_$(corner)="$(call timer_libs,$(corner))")

$(TIMER_LIB_DIR)/%.lib: $(KIT_STAMP) flow/timer_liberty.sh
	mkdir -p $(@D)
	flow/timer_liberty.sh $(KIT_DIR)/lib/NLDM/$*.lib $@

# each mode's constraints at each corner, with the port budgets resolved to numbers ($* is MODE_CORNER)
$(FINAL)_%.sdc: $(FINAL).odb $(HANDOFF_SPEF) $(TIMER_LIBS) flow/handoff_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC)
	DESIGN=$(DESIGN) STAGE_DIR=$(@D) MODE_SDC=constraints/$(DESIGN)_$(firstword $(subst _, ,$*)).sdc \
	CORNER=$(lastword $(subst _, ,$*)) HANDOFF_SDC=$@ $(timer_env) \
	openroad -exit -no_init -no_splash flow/handoff_sdc.tcl > $(@D)/handoff_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/handoff_$*.log; exit 1; }

# The hand-off netlist, parasitics and constraints, read alone in a fresh timer one mode and corner at
# a time, give sign-off's worst slacks within 2 ps. SIGNOFF_RUN names the sign-off run to compare with.
SIGNOFF_RUN ?= build/signoff/$(CONFIG)
check_handoff_sdc = $(timer_env) python3 scripts/check_handoff_sdc.py --design $(DESIGN) --final $(BUILD)/final \
  --signoff $(SIGNOFF_RUN) --jobs 3

check-handoff-sdc: $(HANDOFF_SDC) $(HANDOFF_SPEF) $(TIMER_LIBS)
	$(check_handoff_sdc) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --work $(BUILD)/handoff_check

# the functional SDC at SS with the core clock's period cut by 10 ps has to fail the setup items alone
HANDOFF_BAD := $(BUILD)/handoff_bad

check-handoff-sdc-bad: $(FINAL)_func_ss.sdc $(FINAL)_ss.spef $(TIMER_LIBS)
	mkdir -p $(HANDOFF_BAD)
	sed 's/^create_clock -name clk -period 833 /create_clock -name clk -period 823 /' $(FINAL)_func_ss.sdc \
	  > $(HANDOFF_BAD)/$(DESIGN)_func_ss.sdc
	grep -q '^create_clock -name clk -period 823 ' $(HANDOFF_BAD)/$(DESIGN)_func_ss.sdc
	! $(check_handoff_sdc) --sdc-dir $(HANDOFF_BAD) --modes func --corners ss --work $(HANDOFF_BAD)/work \
	  > $(HANDOFF_BAD)/check.txt
	$(call expect_failures,$(HANDOFF_BAD)/check.txt,"func SS setup" "func SS setup clk" "func SS output setup")
	test $$(grep -c '^FAIL' $(HANDOFF_BAD)/check.txt) -eq 4
	grep -q '^PASS func SS hold:' $(HANDOFF_BAD)/check.txt

# the abstract keeps the reserved M7 bands open, held against the final layout and against bad cases
check-abstract: $(FINAL).odb
	tclsh scripts/check_abstract.tcl $(FINAL).def $(FINAL).lef

ABSTRACT_BAD := tests/cases/abstract_bad

check-abstract-bad:
	out=$$(tclsh scripts/check_abstract.tcl $(ABSTRACT_BAD)/block.def $(ABSTRACT_BAD)/band_closed.lef); \
	  status=$$?; echo "$$out"; test $$status -eq 1 && echo "$$out" | grep -q "closes the reserved band"
	out=$$(tclsh scripts/check_abstract.tcl $(ABSTRACT_BAD)/block.def $(ABSTRACT_BAD)/strip_open.lef); \
	  status=$$?; echo "$$out"; test $$status -eq 1 && echo "$$out" | grep -q "outside the reserved bands"

# layout scripts sourced by the floorplan and placement stages
$(BUILD)/floorplan/$(DESIGN).odb: flow/macros.tcl flow/taps.tcl flow/pins.tcl flow/m7_reserve.tcl flow/pdn.tcl
$(BUILD)/place/$(DESIGN).odb: flow/scan_swap.tcl flow/scan_stitch.tcl $(FUNC_SDC)

.PHONY: picture picture-final check-floorplan check-floorplan-bad

# layout pictures: the placed design, and the final routed one at the README's size
picture: $(BUILD)/picture/$(DESIGN).png
picture-final: $(BUILD)/picture/$(DESIGN)_final.png

$(BUILD)/picture/$(DESIGN).png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/place/$(DESIGN).def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -n 20 $(@D)/picture.log; exit 1; }

$(BUILD)/picture/$(DESIGN)_final.png: $(BUILD)/final/$(DESIGN).odb flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE=$@ PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash flow/picture.tcl > $(@D)/picture_final.log 2>&1 \
	  || { tail -n 20 $(@D)/picture_final.log; exit 1; }

# floorplan pictures of the final layout: macros by name, pin edges, reserved M7 bands, no wiring
.PHONY: picture-floorplan picture-floorplan-large
FLOORPLAN_PICTURE := doc/images/$(CONFIG)_floorplan

# doc/images/pbd_floorplan.png and pbd_compact_floorplan.png (640 px, for the README) are generated by
# this target and committed
picture-floorplan: $(FLOORPLAN_PICTURE).png
# doc/images/pbd_floorplan_large.png and pbd_compact_floorplan_large.png (1600 px) are generated by this
# target and committed
picture-floorplan-large: $(FLOORPLAN_PICTURE)_large.png

$(FLOORPLAN_PICTURE).png: $(BUILD)/final/$(DESIGN).odb flow/floorplan_picture.py
	PICTURE_MARK_INSTANCE='spare_*_tielo0' PICTURE_MARK_LABEL='spare clusters' \
	$(PYTHON_EXE) flow/floorplan_picture.py $(BUILD)/final/$(DESIGN).def 640 $@

$(FLOORPLAN_PICTURE)_large.png: $(BUILD)/final/$(DESIGN).odb flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py $(BUILD)/final/$(DESIGN).def 1600 $@

# the floorplan picture with each clock gate marked; GATES_DEF can name another layout's DEF.
# doc/images/pbd_gates_s06.png and pbd_gates_s07.png are made by this target and committed.
.PHONY: picture-gates
GATES_DEF ?= $(BUILD)/final/$(DESIGN).def
GATES_PICTURE ?= $(BUILD)/picture/$(DESIGN)_gates.png

picture-gates: $(KIT_STAMP)
	mkdir -p $(dir $(GATES_PICTURE))
	PICTURE_MARK='ICG*' PICTURE_MARK_LABEL='clock gates' $(PYTHON_EXE) flow/floorplan_picture.py $(GATES_DEF) 640 \
	  $(GATES_PICTURE)

# floorplan targets held against the placed design, scan targets against the final one, and both against
# a bad case that must fail
check_floorplan = python3 scripts/check_floorplan.py --lef $(CELL_LEFS) $(MACRO_LEFS) --flow flow --config $(LAYOUT_CONFIG)
FLOORPLAN_BAD := tests/cases/floorplan_bad

# SCAN_STAGE=place holds the scan chains of the placed layout instead, for a build through placement
SCAN_STAGE ?= final

check-floorplan: $(BUILD)/place/$(DESIGN).odb $(BUILD)/$(SCAN_STAGE)/$(DESIGN).odb
	$(check_floorplan) --floorplan-def $(BUILD)/floorplan/$(DESIGN).def --def $(BUILD)/place/$(DESIGN).def \
	  --scan-def $(BUILD)/$(SCAN_STAGE)/$(DESIGN).def

check-floorplan-bad: $(KIT_STAMP)
	mkdir -p $(BUILD)
	! $(check_floorplan) --floorplan-def $(FLOORPLAN_BAD)/floorplan.def --def $(FLOORPLAN_BAD)/place.def \
	  > $(BUILD)/check_floorplan_bad.txt
	cat $(BUILD)/check_floorplan_bad.txt
	for item in utilization outline "macro orientation" "pin sides" "m7 bands clear" "scan flops" "scan chains"; do \
	  grep -q "^FAIL $$item:" $(BUILD)/check_floorplan_bad.txt \
	    || { echo "check-floorplan-bad: no failure of $$item"; exit 1; }; \
	done

.PHONY: checks check-vt check-vt-bad check-macros check-macros-bad check-latency check-latency-bad \
  check-scan check-scan-bad check-xreset check-xreset-bad check-spares check-spares-bad

# project checks: Vt mix, macro set, hit latency, scan shift and control outputs after reset
CHECKS_DIR := $(BUILD)/checks
CHECKS := check-vt check-macros check-latency check-scan check-xreset check-spares

checks:
	status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# expect_failures: $(1) is the output of a check on a bad case, $(2) the items that must fail
define expect_failures
cat $(1)
for item in $(2); do \
  grep -q "^FAIL $$item:" $(1) || { echo "$@: no failure of $$item"; exit 1; }; \
done
endef

# spare cells of the final layout against their list: count by type, place, no logic connected
check-spares:
	python3 scripts/check_spares.py --def $(FINAL).def --list $(BUILD)/spares/spares.txt --plan $(SPARE_PLAN)

check-spares-bad:
	mkdir -p $(CHECKS_DIR)/spares_bad
	python3 tests/cases/spares_bad/make_case.py $(CHECKS_DIR)/spares_bad
	! python3 scripts/check_spares.py --def $(CHECKS_DIR)/spares_bad/pbd.def \
	  --list $(CHECKS_DIR)/spares_bad/spares_list.txt --plan $(CHECKS_DIR)/spares_bad/spares.txt \
	  > $(CHECKS_DIR)/spares_bad.txt
	$(call expect_failures,$(CHECKS_DIR)/spares_bad.txt,"count by type" "place" "no logic connected")

# Vt mix of the final netlist once it exists, else of the placed one
VT_NETLIST ?= $(firstword $(wildcard $(FINAL).v) $(BUILD)/place/$(DESIGN).v)

check-vt:
	python3 scripts/check_vt_mix.py $(VT_NETLIST)

check-vt-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_vt_mix.py tests/cases/vt_mix_bad/pbd.v > $(CHECKS_DIR)/vt_mix_bad.txt
	$(call expect_failures,$(CHECKS_DIR)/vt_mix_bad.txt,"cell flavours" "slvt share")

check-macros:
	python3 scripts/check_macros.py --synth $(BUILD)/synth/$(DESIGN).v --place $(BUILD)/place/$(DESIGN).v --final $(FINAL).v

MACROS_BAD := tests/cases/macros_bad

check-macros-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_macros.py --synth $(MACROS_BAD)/synth.v --place $(MACROS_BAD)/place.v \
	  --final $(MACROS_BAD)/final.v > $(CHECKS_DIR)/macros_bad.txt
	$(call expect_failures,$(CHECKS_DIR)/macros_bad.txt,"synth withdrawn macro" "place fakeram_256x128" \
	  "place fakeram7_64x256" "final netlist")

# hit latency from the newest sign-off report with a bench run, or from LATENCY_REPORT or LATENCY_LOGS
LATENCY_REPORT ?=
LATENCY_LOGS ?=

check-latency:
	python3 scripts/check_latency.py $(addprefix --report ,$(LATENCY_REPORT)) $(addprefix --log ,$(LATENCY_LOGS))

LATENCY_BAD := tests/cases/latency_bad

check-latency-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_latency.py --log $(LATENCY_BAD)/slow.txt --log $(LATENCY_BAD)/garbled.txt \
	  --log $(LATENCY_BAD)/silent.txt > $(CHECKS_DIR)/latency_bad.txt
	! python3 scripts/check_latency.py --report $(LATENCY_BAD)/slow_report.json >> $(CHECKS_DIR)/latency_bad.txt
	! python3 scripts/check_latency.py --report $(LATENCY_BAD)/no_figure_report.json >> $(CHECKS_DIR)/latency_bad.txt
	$(call expect_failures,$(CHECKS_DIR)/latency_bad.txt,"log $(LATENCY_BAD)/slow.txt" \
	  "log $(LATENCY_BAD)/garbled.txt" "log $(LATENCY_BAD)/silent.txt" "hit latency" "bench runs")
	test $$(grep -c "^FAIL hit latency:" $(CHECKS_DIR)/latency_bad.txt) -eq 2

# scan shift through every chain of the placed netlist, with cell models made from the kit's Liberty
SCAN_NETLIST ?= $(firstword $(wildcard $(FINAL).v) $(BUILD)/place/$(DESIGN).v)
SRAM_MODELS := models/fakeram_256x128.sv models/fakeram7_64x256.sv
check_scan = python3 scripts/check_scan.py --kit $(KIT_DIR) --macro-models $(SRAM_MODELS) --threads $(THREADS)

check-scan: $(KIT_STAMP)
	$(check_scan) --netlist $(SCAN_NETLIST) --work $(BUILD)/scan --stitch-log $(BUILD)/cts/cts.log

check-scan-bad: $(KIT_STAMP)
	mkdir -p $(CHECKS_DIR)/scan_bad
	python3 tests/cases/scan_bad/make_netlist.py $(CHECKS_DIR)/scan_bad/pbd.v
	! $(check_scan) --netlist $(CHECKS_DIR)/scan_bad/pbd.v --work $(CHECKS_DIR)/scan_bad > $(CHECKS_DIR)/scan_bad.txt
	$(call expect_failures,$(CHECKS_DIR)/scan_bad.txt,"chains cover the scan flops" "chain 2" "chain 9" \
	  "chain 17" "chain 28" "chain 29")
	grep -q "^PASS chain 1:" $(CHECKS_DIR)/scan_bad.txt && grep -q "^PASS chain 35:" $(CHECKS_DIR)/scan_bad.txt

# control outputs after reset, in a four-state simulation of the RTL from X, once with the L2 ready
# from time 0 and once with it stalled through the first reset (+l2_stalled)
XRESET_BENCH := tests/xreset/pbd_xreset_tb.sv
XRESET_FILES := $(RTL_FILES) $(SRAM_MODELS) tests/xreset/ICGx1_ASAP7_75t_R.sv $(XRESET_BENCH)
XRESET_FAULT := tests/faults/skid_reset.patch
XRESET_FAULT_DIR := $(CHECKS_DIR)/xreset_skid_reset

check-xreset:
	status=0; \
	echo "L2 ready from time 0:"; \
	python3 scripts/check_xreset.py --log $(CHECKS_DIR)/xreset.log -- \
	  $(call four_state_simulation,pbd_xreset_tb,$(XRESET_FILES)) || status=1; \
	echo "L2 stalled through the first reset:"; \
	python3 scripts/check_xreset.py --log $(CHECKS_DIR)/xreset_l2_stalled.log -- \
	  $(call four_state_simulation,pbd_xreset_tb,$(XRESET_FILES)) +l2_stalled || status=1; \
	exit $$status

# a top that leaves two outputs unknown, and the RTL with the skid_reset fault, with the L2 stalled
check-xreset-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_xreset.py --log $(CHECKS_DIR)/xreset_bad.log -- \
	  $(call four_state_simulation,pbd_xreset_tb,tests/cases/xreset_bad/pbd.sv $(XRESET_BENCH)) \
	  > $(CHECKS_DIR)/xreset_bad.txt
	$(call expect_failures,$(CHECKS_DIR)/xreset_bad.txt,vx_miss ahb_resp)
	grep -q "^PASS vx_valid:" $(CHECKS_DIR)/xreset_bad.txt
	rm -rf $(XRESET_FAULT_DIR)
	mkdir -p $(XRESET_FAULT_DIR)
	cp --parents $(RTL_FILES) $(XRESET_FAULT_DIR)
	patch -d $(XRESET_FAULT_DIR) -p1 --quiet < $(XRESET_FAULT)
	! python3 scripts/check_xreset.py --log $(XRESET_FAULT_DIR)/xreset_l2_stalled.log -- \
	  $(call four_state_simulation,pbd_xreset_tb,$(addprefix $(XRESET_FAULT_DIR)/,$(RTL_FILES)) $(SRAM_MODELS) \
	  tests/xreset/ICGx1_ASAP7_75t_R.sv $(XRESET_BENCH)) +l2_stalled > $(CHECKS_DIR)/xreset_skid_reset.txt
	$(call expect_failures,$(CHECKS_DIR)/xreset_skid_reset.txt,l2_req_valid)
	test $$(grep -c '^FAIL' $(CHECKS_DIR)/xreset_skid_reset.txt) -eq 1

.PHONY: equiv-place equiv-place-bad

# equivalence of the placed netlist, with scan_en held low and the scan outputs left out on both sides
equiv-place: $(BUILD)/place/$(DESIGN).odb
	$(call run_equivalence,place,$(BUILD)/place/$(DESIGN).v,$(BUILD)/synth/stages,scan_out)

# the same proof on a copy with one AND cell turned into an OR has to show the difference
EQUIV_BAD := $(BUILD)/equiv_bad

equiv-place-bad: $(BUILD)/place/$(DESIGN).odb
	mkdir -p $(EQUIV_BAD)
	python3 tests/cases/equiv_bad/break_netlist.py $(BUILD)/place/$(DESIGN).v $(EQUIV_BAD)/$(DESIGN).v
	$(call expect_difference,place-bad,$(EQUIV_BAD)/$(DESIGN).v,$(BUILD)/synth/stages,scan_out)

.PHONY: synth-lanes bench-lanes bench-lanes-bad

# synthesis alone at other legal LANES values, for the size record; the design stays at 8
LANES_VARIANTS := 6 10

synth-lanes: $(foreach lanes,$(LANES_VARIANTS),$(BUILD)/lanes_$(lanes)/$(DESIGN).v)

$(BUILD)/lanes_%/$(DESIGN).v: design.json $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk $(KIT_STAMP)
	$(call run_synthesis,LANES=$*)

# The workload run at every other accepted value measures its decode rate against the required
# LANES/8, and the target fails on each value below it. The bench's CONFIG check expects 8 lanes, so
# that error is the one allowed there.
BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
BENCH_LANES := 6 7 9 10

bench-lanes: $(foreach lanes,$(BENCH_LANES),$(BUILD)/lanes_$(lanes)/workload.log)
	python3 scripts/lanes_rate.py $^

LANES_BAD := tests/cases/lanes_rate_bad

bench-lanes-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/lanes_rate.py $(foreach case,lanes_6 lanes_7 lanes_9 lanes_10 other lanes_5 lanes_8,\
	  $(LANES_BAD)/$(case)/workload.txt) > $(CHECKS_DIR)/lanes_rate_bad.txt
	$(call expect_failures,$(CHECKS_DIR)/lanes_rate_bad.txt,"LANES 6" "LANES 7" "LANES 9" "LANES 10" \
	  "LANES 5" "$(LANES_BAD)/other/workload.txt")
	grep -q "^PASS LANES 8:" $(CHECKS_DIR)/lanes_rate_bad.txt
	grep -q "^1 of 7 LANES values meet LANES/8" $(CHECKS_DIR)/lanes_rate_bad.txt
	! python3 scripts/lanes_rate.py >> $(CHECKS_DIR)/lanes_rate_bad.txt
	grep -q "^FAIL no workload logs given" $(CHECKS_DIR)/lanes_rate_bad.txt

$(BUILD)/lanes_%/workload.log: design.json $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES)
	mkdir -p $(@D)
	printf 'module lanes_override;\n  defparam pbd_tb.dut.LANES = %s;\nendmodule\n' $* > $(@D)/lanes_override.sv
	$(call simulation_with_tops,pbd_tb lanes_override,$(RTL_FILES) $(SRAM_MODELS) \
	  tests/xreset/ICGx1_ASAP7_75t_R.sv $(BENCH_FILES) $(@D)/lanes_override.sv) +test=workload > $@.run 2>&1; \
	  test $$(grep -c "ERROR" $@.run) -eq 1 && grep -q "ERROR CONFIG read" $@.run \
	  && grep -q "^FIGURE decode_vertices_per_cycle" $@.run || { tail -n 20 $@.run; exit 1; }
	mv $@.run $@

.PHONY: timing-excerpt

# Worst paths of a sign-off run and its store read paths, each split into cell and wire delay. Each mode
# and corner is timed in a session of its own, as sign-off times them, three sessions of one thread side by side.
SIGNOFF_DIR ?= build/signoff/$(CONFIG)
EXCERPT_DIR := $(BUILD)/timing_excerpt
EXCERPT_SESSIONS := func:SS func:FF shift:SS

timing-excerpt: $(KIT_STAMP)
	rm -rf $(EXCERPT_DIR)
	mkdir -p $(EXCERPT_DIR)
	test -f $(SIGNOFF_DIR)/layout/final.odb || { echo "timing-excerpt: no final layout in $(SIGNOFF_DIR)"; exit 1; }
	pids=""; for session in $(EXCERPT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  SIGNOFF_DIR=$(SIGNOFF_DIR) EXCERPT_DIR=$(EXCERPT_DIR) EXCERPT_MODE=$$mode EXCERPT_CORNER=$$corner \
	  EXCERPT_SDC=constraints/$(DESIGN)_$$mode.sdc \
	  openroad -exit -no_init -no_splash -threads 1 scripts/timing_excerpt.tcl \
	    > $(EXCERPT_DIR)/$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -n 5 $(EXCERPT_DIR)/*.log; exit 1; }
	cat $(EXCERPT_DIR)/section_*.rst > $(EXCERPT_DIR)/timing_excerpt.rst
	cat $(EXCERPT_DIR)/timing_excerpt.rst

.PHONY: cell-breakdown store-read-wires

# placed cells of the final layout against the synthesized ones, by the step that added them
cell-breakdown: $(FINAL).odb
	python3 scripts/cell_breakdown.py $(BUILD)/synth/$(DESIGN).v $(FINAL).def

# distance and routed wire from each store macro's read pins to its bank register
store-read-wires: $(FINAL).odb
	python3 scripts/store_read_wires.py $(FINAL).def

.PHONY: scan-figures scan-figures-bad

# hold buffers by what they feed, and the scan chains' lengths, read from the final DEF
scan-figures: $(FINAL).odb
	python3 scripts/scan_figures.py $(FINAL).def

# a chain that stops short of its scan output has to fail
SCAN_FIGURES_BAD := $(CHECKS_DIR)/scan_figures_bad

scan-figures-bad:
	mkdir -p $(SCAN_FIGURES_BAD)
	python3 tests/cases/scan_figures_bad/make_def.py $(SCAN_FIGURES_BAD)
	python3 scripts/scan_figures.py $(SCAN_FIGURES_BAD)/good.def
	! python3 scripts/scan_figures.py $(SCAN_FIGURES_BAD)/short_chain.def

.PHONY: hold-cause

# every hold path of a sign-off run at FF, one session a mode, and the hold buffers by what they feed
HOLD_CAUSE_DIR := $(BUILD)/hold_cause

hold-cause: $(KIT_STAMP)
	rm -rf $(HOLD_CAUSE_DIR)
	mkdir -p $(HOLD_CAUSE_DIR)
	test -f $(SIGNOFF_DIR)/layout/final.odb || { echo "hold-cause: no final layout in $(SIGNOFF_DIR)"; exit 1; }
	pids=""; for mode in shift func; do \
	  SIGNOFF_DIR=$(SIGNOFF_DIR) CAUSE_DIR=$(HOLD_CAUSE_DIR) CAUSE_MODE=$$mode CAUSE_CORNER=FF \
	  CAUSE_SDC=constraints/$(DESIGN)_$$mode.sdc \
	  openroad -exit -no_init -no_splash -threads 4 scripts/hold_cause.tcl > $(HOLD_CAUSE_DIR)/$${mode}_FF.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0 || { tail -n 20 $(HOLD_CAUSE_DIR)/*_FF.log; exit 1; }
	python3 scripts/hold_cause.py $(HOLD_CAUSE_DIR)

.PHONY: hold-tree hold-tree-bad

# Run r17: the hold paths of a sign-off run by where their launch and capture clock paths part in
# the tree, with the clock gates, the macro clocks and the planned tree's estimate. Three sessions,
# two at a time: FF in both modes, then SS in the functional mode.
HOLD_TREE_DIR := $(BUILD)/hold_tree
hold_tree_session = SIGNOFF_DIR=$(SIGNOFF_DIR) CAUSE_DIR=$(HOLD_TREE_DIR)/$(2) CAUSE_MODE=$(1) CAUSE_CORNER=$(2) \
  CAUSE_SDC=constraints/$(DESIGN)_$(1).sdc openroad -exit -no_init -no_splash -threads 4 scripts/hold_tree.tcl \
  > $(HOLD_TREE_DIR)/$(1)_$(2).log 2>&1

hold-tree: $(KIT_STAMP)
	rm -rf $(HOLD_TREE_DIR)
	mkdir -p $(HOLD_TREE_DIR)/FF $(HOLD_TREE_DIR)/SS
	test -f $(SIGNOFF_DIR)/layout/final.odb || { echo "hold-tree: no final layout in $(SIGNOFF_DIR)"; exit 1; }
	status=0; \
	$(call hold_tree_session,shift,FF) & shift=$$!; \
	$(call hold_tree_session,func,FF) || status=1; \
	$(call hold_tree_session,func,SS) || status=1; \
	wait $$shift || status=1; \
	test $$status -eq 0 || { tail -n 20 $(HOLD_TREE_DIR)/*.log; exit 1; }
	python3 scripts/hold_tree.py $(HOLD_TREE_DIR)

# a hold buffer whose capture register hangs from no net of the clock tree has to stop the figures
hold-tree-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/hold_tree.py tests/cases/hold_tree_bad > $(CHECKS_DIR)/hold_tree_bad.txt 2>&1
	cat $(CHECKS_DIR)/hold_tree_bad.txt
	grep -q "cannot be traced" $(CHECKS_DIR)/hold_tree_bad.txt

.PHONY: congestion-region congestion-probe congestion-region-bad

# Run r20: the global-route edges over capacity beside one store macro, with the layer, capacity and
# demand of each, and the nets on them by class with where their drivers and loads stand against the
# macro. CONGESTION_LAYOUTS lists NAME=ROUTED_DATABASE=CONGESTION_REPORT; every layout is measured
# on the edges of the report of CONGESTION_REFERENCE (by default the first), and each is drawn, in
# that order, in one picture of the M6 demand around the macro. CONGESTION_BANDS_ONLY=1 leaves the
# edges out and gives only the M6 demand across the macro by height and the cells of its channel, for
# a macro to compare with.
CONGESTION_DIR := $(BUILD)/congestion
CONGESTION_MACRO ?= u_store.u_store_b1_hi.u_macro
CONGESTION_LAYOUTS ?= this=$(BUILD)/route/$(DESIGN).odb=$(BUILD)/route/congestion_repaired.rpt
CONGESTION_PICTURE ?= $(CONGESTION_DIR)/congestion.png
congestion_field = $(word $(2),$(subst =, ,$(1)))
CONGESTION_REFERENCE ?= $(call congestion_field,$(firstword $(CONGESTION_LAYOUTS)),1)
congestion_reference = $(filter $(CONGESTION_REFERENCE)=%,$(CONGESTION_LAYOUTS))

congestion-region: $(KIT_STAMP)
	rm -rf $(CONGESTION_DIR)
	for layout in $(CONGESTION_LAYOUTS); do \
	  set -- $$(echo $$layout | tr = ' '); \
	  test $$# -eq 3 || { echo "congestion-region: $$layout is not NAME=DATABASE=REPORT"; exit 1; }; \
	  $(MAKE) --no-print-directory congestion-probe PROBE_NAME=$$1 PROBE_DB=$$2 || exit 1; \
	done
	test -n "$(congestion_reference)" || { echo "congestion-region: no layout named $(CONGESTION_REFERENCE)"; exit 1; }
	python3 scripts/congestion_region.py $(if $(CONGESTION_BANDS_ONLY),--bands-only,--report \
	  $(call congestion_field,$(congestion_reference),3) --reference $(CONGESTION_REFERENCE)) \
	  $(foreach l,$(CONGESTION_LAYOUTS),--layout $(call congestion_field,$(l),1)=$(CONGESTION_DIR)/$(call congestion_field,$(l),1) \
	  --own $(call congestion_field,$(l),1)=$(call congestion_field,$(l),3)) --out $(CONGESTION_DIR) \
	  > $(CONGESTION_DIR)/congestion_region.txt; status=$$?; cat $(CONGESTION_DIR)/congestion_region.txt; test $$status -eq 0
	$(PYTHON_EXE) scripts/congestion_picture.py $(CONGESTION_PICTURE) \
	  $(foreach l,$(CONGESTION_LAYOUTS),$(call congestion_field,$(l),1)=$(CONGESTION_DIR)/$(call congestion_field,$(l),1)=$(call congestion_field,$(l),3))

congestion-probe:
	test -f $(PROBE_DB) || { echo "congestion-probe: no database $(PROBE_DB)"; exit 1; }
	$(call run_layout_script,scripts/congestion_region.tcl,$(PROBE_DB),$(CONGESTION_DIR)/$(PROBE_NAME),REGION_MACRO=$(CONGESTION_MACRO) REGION_MARGIN=12)

# Three bad inputs must stop it: a reference report with no edge over capacity beside the macro, an
# edge whose nets the layout's guides do not carry there, and a macro that the layout does not have
# (on the placed database, which continuous integration builds).
CONGESTION_BAD := tests/cases/congestion_bad
congestion-region-bad: $(BUILD)/place/$(DESIGN).odb
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/congestion_region.py --report $(CONGESTION_BAD)/far.rpt --layout bad=$(CONGESTION_BAD) \
	  > $(CHECKS_DIR)/congestion_bad.txt 2>&1
	cat $(CHECKS_DIR)/congestion_bad.txt
	grep -q "no edge over capacity in the window" $(CHECKS_DIR)/congestion_bad.txt
	! python3 scripts/congestion_region.py --report $(CONGESTION_BAD)/missing.rpt --layout bad=$(CONGESTION_BAD) \
	  > $(CHECKS_DIR)/congestion_bad_nets.txt 2>&1
	cat $(CHECKS_DIR)/congestion_bad_nets.txt
	grep -q "do not hold the report's nets" $(CHECKS_DIR)/congestion_bad_nets.txt
	! $(MAKE) --no-print-directory congestion-probe PROBE_NAME=bad PROBE_DB=$(BUILD)/place/$(DESIGN).odb \
	  CONGESTION_MACRO=u_store.u_store_b9_hi.u_macro CONGESTION_DIR=$(CHECKS_DIR)/congestion_bad \
	  > $(CHECKS_DIR)/congestion_bad_macro.txt 2>&1
	cat $(CHECKS_DIR)/congestion_bad_macro.txt
	grep -q "no instance u_store.u_store_b9_hi.u_macro" $(CHECKS_DIR)/congestion_bad_macro.txt

.PHONY: grade-cause grade-cause-bad

# every setup end of a sign-off run's layout within GRADE_MARGIN ps under the committed functional
# constraints at SS, taken apart and grouped by start and end register (runs/r12_grade_cause.rst)
GRADE_CAUSE_DIR := $(BUILD)/grade_cause
GRADE_MARGIN ?= 30

grade-cause: $(KIT_STAMP)
	rm -rf $(GRADE_CAUSE_DIR)
	mkdir -p $(GRADE_CAUSE_DIR)
	test -f $(SIGNOFF_DIR)/layout/final.odb || { echo "grade-cause: no final layout in $(SIGNOFF_DIR)"; exit 1; }
	SIGNOFF_DIR=$(SIGNOFF_DIR) CAUSE_DIR=$(GRADE_CAUSE_DIR) CAUSE_CORNER=SS CAUSE_SDC=$(FUNC_SDC) \
	GRADE_MARGIN=$(GRADE_MARGIN) openroad -exit -no_init -no_splash -threads 4 scripts/grade_cause.tcl \
	  > $(GRADE_CAUSE_DIR)/SS.log 2>&1 || { tail -n 20 $(GRADE_CAUSE_DIR)/SS.log; exit 1; }
	python3 scripts/grade_cause.py $(GRADE_CAUSE_DIR)/setup_SS.csv $(GRADE_MARGIN)

# a table with a slack that can't be read has to stop the grouping
grade-cause-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/grade_cause.py tests/cases/grade_cause_bad/setup_SS.csv 30 > $(CHECKS_DIR)/grade_cause_bad.txt 2>&1
	cat $(CHECKS_DIR)/grade_cause_bad.txt
	grep -q "line 3: slack is '--', not a number" $(CHECKS_DIR)/grade_cause_bad.txt

.PHONY: power-idle power-idle-bad

# Power of the layout that a sign-off run judged, with both clocks running and the block idle after reset,
# from a simulation of its routed netlist whose activity the timer takes pin by pin at TT with the run's
# typical parasitics. Sign-off's own figure runs the bench workload; the summary shows it beside this one.
# POWER_IDLE_NETLIST and POWER_IDLE_SPEF can name another pair, such as $(FINAL).v and $(FINAL)_tt.spef.
POWER_IDLE_DIR := $(BUILD)/power_idle
POWER_IDLE_NETLIST ?= $(SIGNOFF_DIR)/layout/final.v
POWER_IDLE_SPEF ?= $(SIGNOFF_DIR)/parasitics/TT.spef
POWER_IDLE_THREADS := $(shell test $(THREADS) -lt 4 && echo $(THREADS) || echo 4)
power_idle = python3 scripts/power_idle.py --kit $(KIT_DIR) --macro-models $(SRAM_MODELS) --sdc $(FUNC_SDC) \
  --signoff-report $(SIGNOFF_DIR)/report.json --threads $(POWER_IDLE_THREADS)

power-idle: $(KIT_STAMP) $(TIMER_LIBS)
	$(power_idle) --netlist $(POWER_IDLE_NETLIST) --spef $(POWER_IDLE_SPEF) --libs $(call timer_libs,TT) \
	  --out $(POWER_IDLE_DIR)

# reports with too few annotated pins and no Macro line have to fail
POWER_IDLE_BAD := tests/cases/power_idle_bad

power-idle-bad:
	mkdir -p $(CHECKS_DIR)/power_idle_bad
	! $(power_idle) --reports $(POWER_IDLE_BAD) --out $(CHECKS_DIR)/power_idle_bad > $(CHECKS_DIR)/power_idle_bad.txt
	$(call expect_failures,$(CHECKS_DIR)/power_idle_bad.txt,"pin annotation" "power report")
	grep -q "^FAIL pin annotation: 9 of 12 pins (75.00%)" $(CHECKS_DIR)/power_idle_bad.txt
	grep -q "^FAIL power report: .* has no Macro line" $(CHECKS_DIR)/power_idle_bad.txt

.PHONY: bench-grade bench-periods bench-periods-1.2 bench-trace

# Every bench run of design.json at each core period from 0.80 to 0.943 ns, built once in the
# two-state simulator as sign-off builds it (scripts/bench_periods.py). It fails on any failing run
# or missing BENCH line (doc/verification.rst, Core periods).
BENCH_PERIODS ?= 0.80,0.81,0.82,0.83,0.833,0.84,0.85,0.86,0.87,0.88,0.89,0.90,0.91,0.92,0.93,0.94,0.943
BENCH_PERIODS_DIR := $(BUILD)/bench_periods

bench-periods: design.json $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES) scripts/bench_periods.py
	python3 scripts/bench_periods.py --out $(BENCH_PERIODS_DIR) --periods $(BENCH_PERIODS) --threads $(THREADS)

# The bench of release 1.2 (commit 422596e) over the same periods, which has to fail: its stalled
# re-decode run misses its own case at 0.82 to 0.84 ns (runs/r13_bench_periods.rst). It needs the
# repository's history; exit 2 (no build) is not taken for the expected failure.
BENCH_OLD_REVISION := 422596e
BENCH_OLD_DIR := $(BUILD)/bench_periods_1.2

bench-periods-1.2: scripts/bench_periods.py
	rm -rf $(BENCH_OLD_DIR)
	mkdir -p $(BENCH_OLD_DIR)/source
	git archive $(BENCH_OLD_REVISION) tb | tar -x -C $(BENCH_OLD_DIR)/source
	python3 scripts/bench_periods.py --out $(BENCH_OLD_DIR)/run --periods $(BENCH_PERIODS) --threads $(THREADS) \
	  --tb $(BENCH_OLD_DIR)/source/tb > $(BENCH_OLD_DIR)/summary.txt; test $$? -eq 1
	grep -v '^PASS' $(BENCH_OLD_DIR)/summary.txt
	for period in 0.82 0.83 0.833 0.84; do \
	  grep -q "^FAIL $$period ns run 7 (+test=redecode,redecode_stalled): .*stalled re-decode case not reached" \
	    $(BENCH_OLD_DIR)/summary.txt || { echo "1.2's bench did not fail at $$period ns"; exit 1; }; \
	done

# Run r13: both benches over the same periods with the trace monitor bound in, which prints the
# store's claims, the fetches and decode-done pulses (with +trace_edges) and the phases of hclk
# against clk. The mended bench has to pass; 1.2's fails as above. Then redecode_stalled alone with
# seeds 1 to 60 at each period on both benches, where only the mended one has to pass.
BENCH_TRACE_DIR := $(BUILD)/bench_trace
BENCH_STRESS_SEEDS := $(shell seq 1 60)

bench-trace: scripts/bench_periods.py tests/bench_trace/pbd_bench_trace.sv $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES)
	rm -rf $(BENCH_TRACE_DIR)
	mkdir -p $(BENCH_TRACE_DIR)/source
	git archive $(BENCH_OLD_REVISION) tb | tar -x -C $(BENCH_TRACE_DIR)/source
	python3 scripts/bench_periods.py --out $(BENCH_TRACE_DIR)/bench_1.2 --periods $(BENCH_PERIODS) --threads $(THREADS) \
	  --tb $(BENCH_TRACE_DIR)/source/tb --extra tests/bench_trace/pbd_bench_trace.sv > $(BENCH_TRACE_DIR)/bench_1.2.txt; \
	  test $$? -eq 1
	python3 scripts/bench_periods.py --out $(BENCH_TRACE_DIR)/bench --periods $(BENCH_PERIODS) --threads $(THREADS) \
	  --extra tests/bench_trace/pbd_bench_trace.sv > $(BENCH_TRACE_DIR)/bench.txt
	python3 scripts/bench_periods.py --out $(BENCH_TRACE_DIR)/stalled_1.2 --periods $(BENCH_PERIODS) --threads $(THREADS) \
	  --tb $(BENCH_TRACE_DIR)/source/tb $(foreach seed,$(BENCH_STRESS_SEEDS),--run "+test=redecode_stalled +seed=$(seed)") \
	  > $(BENCH_TRACE_DIR)/stalled_1.2.txt; test $$? -eq 1
	python3 scripts/bench_periods.py --out $(BENCH_TRACE_DIR)/stalled --periods $(BENCH_PERIODS) --threads $(THREADS) \
	  $(foreach seed,$(BENCH_STRESS_SEEDS),--run "+test=redecode_stalled +seed=$(seed)") > $(BENCH_TRACE_DIR)/stalled.txt
	for bench in bench_1.2 bench; do \
	  $(BENCH_TRACE_DIR)/$$bench/obj/Vpbd_tb +test=redecode,redecode_stalled +trace_edges +period_ns=0.833 \
	    < /dev/null > $(BENCH_TRACE_DIR)/$$bench.edges_0.833.log 2>&1; \
	  grep -q "^TRACE phases" $(BENCH_TRACE_DIR)/$$bench.edges_0.833.log || exit 1; \
	done
	grep -h "^FAIL\|^phases\|^bench periods" $(BENCH_TRACE_DIR)/bench_1.2.txt $(BENCH_TRACE_DIR)/bench.txt
	grep -h "^failed\|^bench periods" $(BENCH_TRACE_DIR)/stalled_1.2.txt $(BENCH_TRACE_DIR)/stalled.txt

# Every bench run of design.json at BENCH_PERIOD ns, by default the speed grade's 0.833, in the
# four-state simulator. A run passes when the simulator exits 0, its last BENCH line is BENCH PASS
# and it prints no BENCH FAIL or ERROR; a run that prints no BENCH line fails. Sign-off runs the
# bench in the two-state simulator at design.json's 0.833 ns.
BENCH_PERIOD ?= 0.833
BENCH_GRADE_DIR := $(BUILD)/bench_grade

bench-grade: design.json $(RTL_FILES) $(SRAM_MODELS) $(BENCH_FILES)
	rm -rf $(BENCH_GRADE_DIR)
	mkdir -p $(BENCH_GRADE_DIR)
	python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(BENCH_GRADE_DIR)/runs.txt
	test -s $(BENCH_GRADE_DIR)/runs.txt
	status=0; number=0; \
	while read -r arguments; do \
	  number=$$((number + 1)); log=$(BENCH_GRADE_DIR)/run_$$number.log; \
	  $(call four_state_simulation,pbd_tb,$(RTL_FILES) $(SRAM_MODELS) tests/xreset/ICGx1_ASAP7_75t_R.sv \
	    $(BENCH_FILES)) $$arguments +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL\|ERROR' $$log; then \
	    echo "PASS $$arguments at $(BENCH_PERIOD) ns"; \
	  else \
	    echo "FAIL $$arguments at $(BENCH_PERIOD) ns (exit $$code): $$(grep -m 1 'ERROR\|^BENCH' $$log)"; status=1; \
	  fi; \
	done < $(BENCH_GRADE_DIR)/runs.txt; \
	echo "bench at $(BENCH_PERIOD) ns: $$number runs"; exit $$status

.PHONY: power-cause power-cause-bad

# Run r14: sign-off's workload power taken apart by unit, macro and register, with the share of
# cycles in which each macro is enabled and each wide register takes a new value, the latter from
# the workload run of the bench in the two-state simulator with a value-change dump
POWER_CAUSE_DIR := $(BUILD)/power_cause
POWER_CAUSE_SIGNOFF ?= $(SIGNOFF_DIR)
POWER_CAUSE_NETLIST ?= $(FINAL).v
POWER_CAUSE_BENCH := $(RTL_FILES) $(SRAM_MODELS) tests/xreset/ICGx1_ASAP7_75t_R.sv $(BENCH_FILES) \
  tests/power_cause/pbd_power_dump.sv
clock_period = $(shell python3 -c 'import json; print(*[c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "$(1)"])')

power-cause: $(KIT_STAMP)
	rm -rf $(POWER_CAUSE_DIR)
	mkdir -p $(POWER_CAUSE_DIR)
	verilator --binary --timing --trace -Wno-fatal -j $(THREADS) --top pbd_tb -Mdir $(POWER_CAUSE_DIR)/obj \
	  $(POWER_CAUSE_BENCH) > $(POWER_CAUSE_DIR)/build.log 2>&1 || { tail -n 20 $(POWER_CAUSE_DIR)/build.log; exit 1; }
	$(POWER_CAUSE_DIR)/obj/Vpbd_tb +test=workload +period_ns=$(call clock_period,clk) \
	  +vcd=$(POWER_CAUSE_DIR)/workload.vcd < /dev/null > $(POWER_CAUSE_DIR)/workload.log 2>&1
	test "$$(grep '^BENCH ' $(POWER_CAUSE_DIR)/workload.log | tail -n 1)" = "BENCH PASS"
	python3 scripts/power_cause.py --signoff $(POWER_CAUSE_SIGNOFF) --netlist $(POWER_CAUSE_NETLIST) \
	  --vcd $(POWER_CAUSE_DIR)/workload.vcd --flop-liberty $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
	  --out $(POWER_CAUSE_DIR)
	rm -f $(POWER_CAUSE_DIR)/workload.vcd

# a sign-off report without the clock's share of the power has to stop the breakdown
power-cause-bad:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/power_cause.py --signoff tests/cases/power_cause_bad --netlist $(FINAL).v \
	  --vcd /dev/null --flop-liberty /dev/null --out $(CHECKS_DIR)/power_cause_bad > $(CHECKS_DIR)/power_cause_bad.txt 2>&1
	cat $(CHECKS_DIR)/power_cause_bad.txt
	grep -q "has no figure clock_power_mw" $(CHECKS_DIR)/power_cause_bad.txt

# metal-only changes on the final layout: make eco-metal CHANGE=tests/eco/NAME
include tests/eco/eco.mk
.PHONY: eco-metal eco-edit eco-derive-bad eco-change-paths eco-paths eco-paths-check eco-paths-check-bad

# pbd's layout and edit lie in the change's folders, another configuration's under its name
ECO_LAYOUT_DIR = $(if $(filter pbd,$(CONFIG)),$(ECO_DIR),$(ECO_DIR)/$(CONFIG))
ECO_EDIT = $(if $(filter pbd,$(CONFIG)),$(CHANGE)/edit.txt,$(CHANGE)/edit_$(CONFIG).txt)
ECO_FINAL = $(ECO_LAYOUT_DIR)/final/$(DESIGN)
eco_derive = python3 scripts/eco_derive.py --netlist $(ECO_SPARE_NETLIST) --top $(basename $(notdir $(ECO_MODULES))) \
  --cut $(CHANGE)/cut.txt --spares $(FINAL)_spares.csv --def $(FINAL).def --name $(ECO_NAME)

# The committed edit has to be the one derived from the change's own synthesis and the final layout.
eco-edit: $(ECO_SPARE_NETLIST) $(FINAL).odb
	$(eco_derive) --out $(ECO_EDIT)

eco-metal: $(ECO_SPARE_NETLIST) $(FINAL).odb $(ECO_SYNTH)
	mkdir -p $(ECO_LAYOUT_DIR)
	$(eco_derive) --out $(ECO_LAYOUT_DIR)/edit.txt
	diff $(ECO_EDIT) $(ECO_LAYOUT_DIR)/edit.txt \
	  || { echo "eco-metal: $(ECO_EDIT) is not the derived edit; make eco-edit renews it"; exit 1; }
	$(call run_layout_script,flow/eco_metal.tcl,$(FINAL).odb,$(ECO_LAYOUT_DIR)/final, \
	  ECO_NAME=$(ECO_NAME) ECO_CUT=$(CHANGE)/cut.txt ECO_EDIT=$(ECO_EDIT))
	$(PYTHON_EXE) flow/gds.py $(ECO_FINAL).def $(ECO_FINAL).gds > $(ECO_LAYOUT_DIR)/final/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT_DIR)/final/gds.log; exit 1; }
	grep -h "^eco:" $(ECO_LAYOUT_DIR)/final/eco_metal.log
	$(MAKE) --no-print-directory eco-change-paths

# Paths through a change and the block's worst paths, timed as sign-off times them: parasitics
# extracted from the DEF as sign-off extracts them, the timer's Liberty copies, one corner a session.
# The router's own extraction and timer put the rehearsal's port path 11.4 ps below sign-off
# (doc/eco.rst).
ECO_CORNERS := SS FF
ECO_TIMER_LIBS = $(filter $(TIMER_LIB_DIR)/%,$(foreach corner,$(ECO_CORNERS),$(call timer_libs,$(corner))))
lower_case = $(shell echo $(1) | tr A-Z a-z)

# $(1) corner, $(2) layout, $(3) parasitics, $(4) output, $(5) libraries, $(6) folder of edited copies
eco_paths_session = PATHS_CORNER=$(1) PATHS_LAYOUT=$(2) PATHS_SPEF=$(3) PATHS_LIBS="$(5)" PATHS_COPIES=$(6) \
  PATHS_SDC=$(FUNC_SDC) PATHS_EDIT=$(ECO_EDIT) \
  openroad -exit -no_init -no_splash -threads 4 scripts/eco_paths.tcl > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }

eco-change-paths: $(KIT_STAMP) $(ECO_TIMER_LIBS)
	$(eco_change_given)
	test -f $(ECO_FINAL).def || { echo "eco-change-paths: no layout $(ECO_FINAL).def"; exit 1; }
	rm -f $(ECO_LAYOUT_DIR)/final/change_paths.rpt $(ECO_LAYOUT_DIR)/final/paths_*.txt
	DESIGN=$(DESIGN) STAGE_DIR=$(ECO_LAYOUT_DIR)/final CORNERS="$(call lower_case,$(ECO_CORNERS))" \
	openroad -exit -no_init -no_splash -threads 4 flow/spef.tcl > $(ECO_LAYOUT_DIR)/final/spef.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT_DIR)/final/spef.log; exit 1; }
	status=0; \
	$(foreach corner,$(ECO_CORNERS),( $(call eco_paths_session,$(corner),$(ECO_FINAL).def,$(ECO_FINAL)_$(call lower_case,$(corner)).spef,$(ECO_LAYOUT_DIR)/final/paths_$(corner).txt,$(call timer_libs,$(corner))) ) & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	test $$status -eq 0
	cat $(foreach corner,$(ECO_CORNERS),$(ECO_LAYOUT_DIR)/final/paths_$(corner).txt) > $(ECO_LAYOUT_DIR)/final/change_paths.rpt
	grep -h "^==\|^Startpoint\|^Endpoint\|slack (\|^PATH\|^WORST" $(ECO_LAYOUT_DIR)/final/change_paths.rpt

# the same on a change's own sign-off run, with that run's layout, parasitics and edited Liberty
ECO_SIGNOFF_DIR ?= build/signoff/$(CONFIG)-$(ECO_NAME)

eco-paths: $(KIT_STAMP)
	$(eco_change_given)
	test -f $(ECO_SIGNOFF_DIR)/layout/final.odb || { echo "eco-paths: no final layout in $(ECO_SIGNOFF_DIR)"; exit 1; }
	mkdir -p $(ECO_LAYOUT_DIR)
	$(foreach corner,$(ECO_CORNERS),$(call eco_paths_session,$(corner),$(ECO_SIGNOFF_DIR)/layout/final.odb,$(ECO_SIGNOFF_DIR)/parasitics/$(corner).spef,$(ECO_LAYOUT_DIR)/paths_$(corner).txt,$(LIBS_$(corner)),$(ECO_SIGNOFF_DIR)/liberty); )
	grep -h "^==\|^Startpoint\|^Endpoint\|slack (\|^PATH\|^WORST" $(foreach corner,$(ECO_CORNERS),$(ECO_LAYOUT_DIR)/paths_$(corner).txt)

# The stage's paths and worst slacks have to agree with the change's sign-off run within 2 ps. Run
# eco-change-paths and eco-paths first.
eco_paths_check = python3 scripts/check_eco_paths.py --tolerance 2 --corners $(ECO_CORNERS)

eco-paths-check:
	$(eco_paths_check) --stage $(ECO_LAYOUT_DIR)/final/change_paths.rpt --layout $(ECO_FINAL).def \
	  --signoff $(ECO_SIGNOFF_DIR)/report.json --signoff-paths $(foreach corner,$(ECO_CORNERS),$(ECO_LAYOUT_DIR)/paths_$(corner).txt)

# r16's stage figures from the router's extraction and timer, against its sign-off run, on another layout
ECO_PATHS_BAD := tests/cases/eco_paths_bad

eco-paths-check-bad:
	mkdir -p $(CHECKS_DIR)
	! $(eco_paths_check) --stage $(ECO_PATHS_BAD)/change_paths.rpt --layout $(ECO_PATHS_BAD)/layout.def \
	  --signoff $(ECO_PATHS_BAD)/report.json --signoff-paths $(ECO_PATHS_BAD)/paths_SS.txt $(ECO_PATHS_BAD)/paths_FF.txt \
	  > $(CHECKS_DIR)/eco_paths_bad.txt
	$(call expect_failures,$(CHECKS_DIR)/eco_paths_bad.txt,"layout" "SS setup worst" "SS setup through the change" \
	  "SS hold through the change" "FF setup through the change")
	grep -q "^PASS FF hold worst:" $(CHECKS_DIR)/eco_paths_bad.txt

# a change that needs one spare more of a type than the layout holds has to stop the derivation
eco-derive-bad: $(FINAL).odb
	mkdir -p $(CHECKS_DIR)/eco_derive_bad
	python3 tests/cases/eco_derive_bad/make_case.py $(CHECKS_DIR)/eco_derive_bad \
	  $$(grep -c ',XOR2x1_ASAP7_75t_L,' $(FINAL)_spares.csv)
	! python3 scripts/eco_derive.py --netlist $(CHECKS_DIR)/eco_derive_bad/patch.v --top pbd_bad_change \
	  --cut $(CHECKS_DIR)/eco_derive_bad/cut.txt --spares $(FINAL)_spares.csv --def $(FINAL).def --name bad \
	  --out $(CHECKS_DIR)/eco_derive_bad/edit.txt 2> $(CHECKS_DIR)/eco_derive_bad.txt
	cat $(CHECKS_DIR)/eco_derive_bad.txt
	grep -q "no free spare XOR2x1_ASAP7_75t_L" $(CHECKS_DIR)/eco_derive_bad.txt

# spare plan figures (run r15)
include scripts/spare_plan.mk

# Run r22: the worst functional setup paths of a placed layout at SS, as the place stage times them
.PHONY: placed-paths
PLACED_PATHS_DB ?= $(BUILD)/place/$(DESIGN).odb
PLACED_PATHS_DIR ?= $(BUILD)/placed_paths

placed-paths: $(KIT_STAMP)
	test -f $(PLACED_PATHS_DB) || { echo "placed-paths: no database $(PLACED_PATHS_DB)"; exit 1; }
	$(call run_layout_script,scripts/placed_paths.tcl,$(PLACED_PATHS_DB),$(PLACED_PATHS_DIR))
	grep -h "^placed paths" $(PLACED_PATHS_DIR)/placed_paths.log
	grep -h "^Startpoint\|^Endpoint\|slack (" $(PLACED_PATHS_DIR)/placed_paths.rpt
