# Simulations beside the flow stages. The scan shift takes the final netlist by default, and at
# the top the partition's final netlist as well.
NETLIST ?= build/$(LEVEL)/views/$(LEVEL).v $(if $(filter csa_top,$(LEVEL)),build/csa_port/views/csa_port.v)
CHAINS ?= build/$(LEVEL)/scan_chains.txt
SIM_DIR ?= build/$(LEVEL)

.PHONY: fourstate scan_shift antenna_strict

fourstate:
	tests/fourstate.sh --work $(SIM_DIR)/fourstate $(LEVEL)

scan_shift:
	tests/scan_shift.sh --work $(SIM_DIR)/scan_shift $(LEVEL) $(CHAINS) $(NETLIST)

# The kit's antenna rules, with a driver counted only on the layers that join it (runs 30 minutes
# at the top).
antenna_strict:
	tests/antenna_strict.sh --work $(SIM_DIR)/antenna $(LEVEL)

# Bench tests of the top from 48 random power-up states each, on the RTL.
.PHONY: powerup_sweep
powerup_sweep:
	tests/powerup_sweep.sh --work build/csa_top/powerup_sweep
