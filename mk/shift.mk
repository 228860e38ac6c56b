# Scan shift simulation

# SHIFT_STAGE=4_place simulates the placed databases before the final ones exist
SHIFT_STAGE ?= 6_final
SHIFT_DIR := build/shift_sim
SHIFT_NETLISTS := $(SHIFT_DIR)/cqi_slice_$(SHIFT_STAGE).v $(SHIFT_DIR)/cqi_top_$(SHIFT_STAGE).v

# Write a level's netlist from its database
# The databases come from the flow targets (gds-slice, gds-top), which this file does not run.
$(SHIFT_DIR)/%_$(SHIFT_STAGE).v: $(FLOW_DIR)/%/$(SHIFT_STAGE).odb tb/scan/write_netlist.tcl
	mkdir -p $(SHIFT_DIR)
	SHIFT_ODB=$< SHIFT_NETLIST=$@ openroad -no_init -exit -threads 1 tb/scan/write_netlist.tcl \
	  2>&1 | tee $(SHIFT_DIR)/$*_$(SHIFT_STAGE).log

# Stop on a missing database and keep make from ever deleting one
.PRECIOUS: $(FLOW_DIR)/%/$(SHIFT_STAGE).odb
$(FLOW_DIR)/%/$(SHIFT_STAGE).odb:
	@echo "$@ is missing, build that stage of the flow first"
	@exit 1

.PHONY: shift-netlists shift-sim test-shift-sim
shift-netlists: $(SHIFT_NETLISTS)

# Shift every chain of the block on the four phases, capture once and shift again
shift-sim: $(SHIFT_NETLISTS)
	scripts/shift_sim.sh --stage $(SHIFT_STAGE)

# Passes only when the simulation rejects a netlist with a broken chain
test-shift-sim: $(SHIFT_NETLISTS)
	tests/shift_sim_rejects.sh $(SHIFT_STAGE)
