# Power and IR drop

# SRAM Liberty without power, so that power.macro_mw alone sets the SRAMs' power
POWER_LIB_DIR := build/power_libs
SRAM_MACROS := fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeram7_64x28
POWER_LIBS := $(foreach name,$(SRAM_MACROS),$(POWER_LIB_DIR)/$(name).lib)

.PHONY: power-libs
power-libs: $(POWER_LIBS)

$(POWER_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/power_libs.py
	python3 scripts/power_libs.py $< $@

# Power and IR drop of a level in each workload: VARIANT=func or shift
VARIANT ?= func
POWER_THREADS ?= 2

.PHONY: power-slice power-top
power-slice: power-libs
	signoff run signoff/cqi_slice.toml -D variant=$(VARIANT) --only power,ir \
	  --out build/signoff/power_slice$(subst _func,,_$(VARIANT)) -j $(POWER_THREADS)

power-top: power-libs check-bump-sources
	signoff run signoff/cqi_top.toml -D variant=$(VARIANT) --only power,ir \
	  --out build/signoff/power_top$(subst _func,,_$(VARIANT)) -j $(POWER_THREADS)

# Top bump feed points for power.sources, taken from the M9 bump pins of the top's grid
BUMP_SOURCES := signoff/power/cqi_top_bumps.toml
BUMP_CHECK := build/power_ir/cqi_top_bumps.toml

.PHONY: bump-sources check-bump-sources
bump-sources: pdn-top
	BUMP_ODB=$(TOP_DIR)/3_pdn.odb BUMP_SOURCES=$(BUMP_SOURCES) \
	  openroad -no_init -exit -threads 1 scripts/bump_sources.tcl

# Fail when the committed points no longer fit the top's outline
check-bump-sources: pdn-top
	mkdir -p $(dir $(BUMP_CHECK))
	BUMP_ODB=$(TOP_DIR)/3_pdn.odb BUMP_SOURCES=$(BUMP_CHECK) \
	  openroad -no_init -exit -threads 1 scripts/bump_sources.tcl
	diff -u $(BUMP_SOURCES) $(BUMP_CHECK) || { echo "$(BUMP_SOURCES) is stale: run make bump-sources"; exit 1; }
