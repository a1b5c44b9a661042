# spare plan figures against the routed layout (run r15)
.PHONY: spare-plan-figures spare-plan-bad

# Release 1.3's layout is read where it lies, without its build rules, because the spares change the
# place stage and every stage after it. SPARE_BASE can name a kept copy of that final folder. The
# timing tables are made once; remove $(SPARE_TIMING) to time another layout.
SPARE_BASE ?= $(BUILD)/final
SPARE_LIST := $(BUILD)/spares/spares.txt
SPARE_TIMING := $(BUILD)/spares/r15_timing
SPARE_TABLES := $(SPARE_TIMING)/endpoints_ss.txt $(SPARE_TIMING)/wires_ss.csv
SPARE_COVERAGE ?= 31.0
spare_plan = python3 scripts/spare_plan.py --netlist $(SPARE_BASE)/$(DESIGN).v --def $(SPARE_BASE)/$(DESIGN).def \
  --floorplan-def $(BUILD)/floorplan/$(DESIGN).def --lef $(CELL_LEFS) $(MACRO_LEFS) \
  --libs-ss $(LIBS_SS) --libs-tt $(LIBS_TT) --timing $(SPARE_TIMING) --spares $(SPARE_LIST)

$(SPARE_TABLES) &: $(filter %_SS_nldm_220123.lib,$(TIMER_LIBS)) $(FUNC_SDC) scripts/spare_plan.tcl
	for file in $(DESIGN).def $(DESIGN).v $(DESIGN)_ss.spef; do \
	  test -f $(SPARE_BASE)/$$file || { echo "spare plan: no $(SPARE_BASE)/$$file"; exit 1; }; \
	done
	mkdir -p $(SPARE_TIMING)
	SPARE_DIR=$(SPARE_TIMING) SPARE_DEF=$(SPARE_BASE)/$(DESIGN).def SPARE_SPEF=$(SPARE_BASE)/$(DESIGN)_ss.spef \
	SPARE_SDC=$(FUNC_SDC) SPARE_LIBS="$(call timer_libs,SS)" THREADS=$(THREADS) \
	openroad -exit -no_init -no_splash -threads $(THREADS) scripts/spare_plan.tcl > $(SPARE_TIMING)/timing.log 2>&1 \
	  || { tail -n 20 $(SPARE_TIMING)/timing.log; exit 1; }

spare-plan-figures: $(SPARE_TABLES) $(SPARE_LIST) $(SPARE_PLAN)
	$(spare_plan) --plan $(SPARE_PLAN) $(addprefix --coverage ,$(SPARE_COVERAGE)) --out $(BUILD)/spares/r15_figures.txt

# a plan with a cell that no library has and a pitch below what the placed grid covers has to fail
SPARE_PLAN_BAD := tests/cases/spare_plan_bad

spare-plan-bad: $(SPARE_TABLES) $(SPARE_LIST)
	mkdir -p $(CHECKS_DIR)
	! $(spare_plan) --plan $(SPARE_PLAN_BAD)/plan.txt --out $(CHECKS_DIR)/spare_plan_bad/figures.txt \
	  > $(CHECKS_DIR)/spare_plan_bad.txt
	$(call expect_failures,$(CHECKS_DIR)/spare_plan_bad.txt,"plan cells" "list matches plan" "coverage")
	grep -q "^FAIL plan cells: NAND2x3_ASAP7_75t_L missing from" $(CHECKS_DIR)/spare_plan_bad.txt
	grep -q "^FAIL coverage: largest distance .* exceeds the coverage distance 16.2 um" $(CHECKS_DIR)/spare_plan_bad.txt
