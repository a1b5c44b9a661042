# ECO changes kept out of the released RTL. A change's folder (CHANGE) holds rtl.patch against the
# repository root, a design.json that names the patched copy in build/eco/NAME, its new modules and one
# testbench *_tb.sv.
include tools/spares.mk

.PHONY: eco-rtl eco-test-rtl eco-test-unpatched eco-test-netlist eco-bench eco-spare-synth eco-synth

CHANGE ?=
ECO_NETLIST ?=
ECO_NAME = $(notdir $(patsubst %/,%,$(CHANGE)))
ECO_DIR = build/eco/$(ECO_NAME)
ECO_MODULES = $(filter-out %_tb.sv,$(wildcard $(CHANGE)/*.sv))
ECO_BENCH = $(wildcard $(CHANGE)/*_tb.sv)
ECO_TOP = $(basename $(notdir $(ECO_BENCH)))
eco_files = $(shell python3 -c 'import json; print(*json.load(open("$(CHANGE)/design.json"))["files"])')

# The bench packages come from tb/. The clock gate model stands in for the kit cell in RTL runs.
ECO_BENCH_FILES = tb/pbd_model_pkg.sv tb/pbd_scoreboard_pkg.sv $(ECO_BENCH)
ECO_RTL_MODELS = $(SRAM_MODELS) tests/xreset/ICGx1_ASAP7_75t_R.sv

# spare cell types of the layout, all LVT
ECO_SPARE_CELLS := $(addsuffix _ASAP7_75t_L,INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 OA21x2 AOI21x1 \
  OAI21x1 AO22x1 XOR2x1 DFFHQNx1 TIELOx1 TIEHIx1)
eco_clock_ps = $(shell python3 -c 'import json; print(*[round(c["period_ns"] * 1000) for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"])')

eco_change_given = $(if $(wildcard $(CHANGE)/rtl.patch),,$(error CHANGE=$(CHANGE) names no change folder with rtl.patch))

# The testbench ends on ECO TEST PASS or ECO TEST FAIL. $(1) is the log, $(2) the simulator's exit code.
eco_passed = test $(2) -eq 0 && grep -q '^ECO TEST PASS' $(1) && ! grep -q '^ECO TEST FAIL' $(1)
eco_failed = test $(2) -ne 0 && grep -q '^ECO TEST FAIL' $(1)

# patched copy of the RTL
eco-rtl:
	$(eco_change_given)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	patch -p1 --forward --no-backup-if-mismatch -r - -d $(ECO_DIR) < $(CHANGE)/rtl.patch
	cp $(ECO_MODULES) $(ECO_DIR)/rtl/
	ls $(eco_files) > /dev/null

# the change's testbench on the patched copy, which has to pass
eco-test-rtl: eco-rtl
	$(call four_state_simulation,$(ECO_TOP),$(eco_files) $(ECO_RTL_MODELS) $(ECO_BENCH_FILES)) \
	  < /dev/null > $(ECO_DIR)/test_rtl.log 2>&1; status=$$?; \
	grep -h 'ERROR\|^summary\|^ECO TEST' $(ECO_DIR)/test_rtl.log | head -n 20; \
	$(call eco_passed,$(ECO_DIR)/test_rtl.log,$$status) \
	  || { echo "eco-test-rtl: $(ECO_TOP) fails on the patched RTL (exit $$status), see $(ECO_DIR)/test_rtl.log"; exit 1; }

# The same testbench on rtl/ as released has to fail, on its own verdict: a run that stops before
# its verdict fails this target too.
eco-test-unpatched:
	$(eco_change_given)
	mkdir -p $(ECO_DIR)
	$(call four_state_simulation,$(ECO_TOP),$(RTL_FILES) $(ECO_RTL_MODELS) $(ECO_BENCH_FILES)) \
	  < /dev/null > $(ECO_DIR)/test_unpatched.log 2>&1; status=$$?; \
	grep -h 'ERROR\|^summary\|^ECO TEST' $(ECO_DIR)/test_unpatched.log | head -n 20; \
	$(call eco_failed,$(ECO_DIR)/test_unpatched.log,$$status) \
	  || { echo "eco-test-unpatched: $(ECO_TOP) does not fail on rtl/ (exit $$status), see $(ECO_DIR)/test_unpatched.log"; exit 1; }
	@echo "eco-test-unpatched: $(ECO_TOP) fails on rtl/ as it must, so this target passes"

# The testbench on a flat gate netlist, with cell models made from the kit's typical Liberty and the
# macro models. Its scan inputs are held at 0.
eco-test-netlist: $(KIT_STAMP)
	$(eco_change_given)
	$(if $(wildcard $(ECO_NETLIST)),,$(error ECO_NETLIST=$(ECO_NETLIST) names no netlist))
	mkdir -p $(ECO_DIR)/netlist
	models=$$(python3 tests/eco/cell_models.py --kit $(KIT_DIR) --netlist $(ECO_NETLIST) \
	  --macro-models $(SRAM_MODELS) --work $(ECO_DIR)/netlist) || exit 1; \
	$(call four_state_simulation,$(ECO_TOP),$(ECO_BENCH_FILES) $$models $(SRAM_MODELS) $(ECO_NETLIST)) \
	  < /dev/null > $(ECO_DIR)/test_netlist.log 2>&1; status=$$?; \
	grep -h 'ERROR\|^summary\|^ECO TEST' $(ECO_DIR)/test_netlist.log | head -n 20; \
	$(call eco_passed,$(ECO_DIR)/test_netlist.log,$$status) \
	  || { echo "eco-test-netlist: $(ECO_TOP) fails on $(ECO_NETLIST) (exit $$status), see $(ECO_DIR)/test_netlist.log"; exit 1; }

# The locked bench on the patched copy, run by run as make bench-grade runs it, with the workload's
# figures. It fails where the change breaks a run of the bench.
eco-bench: eco-rtl
	status=0; \
	$(MAKE) --no-print-directory bench-grade RTL_FILES="$(eco_files)" BENCH_GRADE_DIR=$(ECO_DIR)/bench_grade || status=1; \
	grep -h '^FIGURE decode\|^FIGURE fetch' $(ECO_DIR)/bench_grade/run_*.log; exit $$status

# the change's own module alone, from the spare cell types, with its cell count by type
ECO_SPARE_NETLIST = $(ECO_DIR)/spare_synth/$(basename $(notdir $(ECO_MODULES))).v

eco-spare-synth: $(ECO_SPARE_NETLIST)
	grep '_ASAP7_\|cells$$' $(ECO_DIR)/spare_synth/cells.txt

$(ECO_DIR)/spare_synth/%.v: $(CHANGE)/%.sv $(KIT_STAMP) tools/spare_synth.tcl tools/spares.mk
	$(eco_change_given)
	$(if $(filter 1,$(words $(ECO_MODULES))),,$(error $(CHANGE) holds $(words $(ECO_MODULES)) modules, one is synthesized alone))
	$(call run_spare_synthesis,$*,$<,$(ECO_SPARE_CELLS),$(eco_clock_ps))

# the whole block from the patched copy, as make synth builds it, for a gate-level run before layout
ECO_SYNTH = $(ECO_DIR)/synth/$(DESIGN).v

eco-synth: $(ECO_SYNTH)

$(ECO_SYNTH): RTL_FILES = $(eco_files)
$(ECO_SYNTH): eco-rtl $(KIT_STAMP) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
	$(run_synthesis)
