# timing views: $(1) names the corner; flow/view.tcl reads $< and writes beside it
define run_view
DESIGN=$(DESIGN) CORNER=$(1) STAGE_INPUT=$< STAGE_DIR=$(@D) FUNC_SDC=$(FUNC_SDC) \
$(PNR) -exit -no_splash -threads $(THREADS) -log $(@D)/view_$(1).log flow/view.tcl > /dev/null \
  || { tail -n 40 $(@D)/view_$(1).log; exit 1; }
endef
