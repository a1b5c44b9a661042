# synthesis of an ECO change's own module from the spare cell types alone: $(1) is the module, $(2) its
# files, $(3) the cell types and $(4) the clock period in ps; writes into $(@D)
define run_spare_synthesis
mkdir -p $(@D)
SPARE_DIR=$(@D) THREADS=$(THREADS) SPARE_TOP=$(1) SPARE_RTL="$(2)" SPARE_CELLS="$(3)" SPARE_PERIOD_PS=$(4) \
SYNTH_LIBS="$(call cell_libs,SS,LVT)" \
$(SYNTH) --run-record $(@D)/run.json tools/spare_synth.tcl > $(@D)/synth.log 2>&1 \
  || { tail -n 40 $(@D)/synth.log; exit 1; }
endef
