LEVEL ?= csa_port
BUILD := build/$(LEVEL)
OPENROAD := openroad -threads 4 -exit -no_init
RTL := $(wildcard rtl/*/*.v)

export LEVEL

.PHONY: synth floorplan pdn place abstract image check_floorplan check_place check model clean

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
abstract: $(BUILD)/abstract/$(LEVEL).lef

$(BUILD)/synth.v: flow/synth.tcl flow/abc.script flow/$(LEVEL).cfg.tcl $(RTL)
	mkdir -p $(BUILD)/logs
	yosys -c flow/synth.tcl -q -l $(BUILD)/logs/synth.log

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl flow/$(LEVEL).floorplan.tcl flow/kit.tcl constraints/$(LEVEL).func.sdc
	$(OPENROAD) flow/floorplan.tcl -log $(BUILD)/logs/floorplan.log

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl -log $(BUILD)/logs/pdn.log

$(BUILD)/place.odb: $(BUILD)/pdn.odb flow/place.tcl flow/$(LEVEL).place.tcl flow/scan_chains.tcl
	$(OPENROAD) flow/place.tcl -log $(BUILD)/logs/place.log

$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/place.odb flow/abstract.tcl
	CORNER=fast $(OPENROAD) flow/abstract.tcl -log $(BUILD)/logs/abstract_fast.log
	CORNER=typ $(OPENROAD) flow/abstract.tcl -log $(BUILD)/logs/abstract_typ.log
	CORNER=slow $(OPENROAD) flow/abstract.tcl -log $(BUILD)/logs/abstract_slow.log

# The placed layout for the run record. The GUI renders offscreen, and the picture is cut to 64
# colours to keep it small.
image: $(BUILD)/place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -no_init flow/image.tcl -log $(BUILD)/logs/image.log
	convert $(BUILD)/place.png -colors 64 runs/$(LEVEL).place.png

# The flow fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro or an unconnected supply.
check_place: $(BUILD)/place.odb flow/check_place.tcl
	$(OPENROAD) flow/check_place.tcl -log $(BUILD)/logs/check_place.log > /dev/null
	! grep -E "not found|FAIL " $(BUILD)/logs/check_place.log
	! awk '/^Warning: There (is|are) [0-9]+ /{listing=1; next} /^  /{if (listing && $$1 !~ /^tx_clk/) print; next} {listing=0}' $(BUILD)/logs/check_place.log | grep .

check_floorplan: $(BUILD)/place.odb
	$(OPENROAD) flow/check_floorplan.tcl -log $(BUILD)/logs/check_floorplan.log

check:
	tests/check.sh

# Protocol models, outside CI.
model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)

# The top places each partition by its abstract.
build/csa_top/floorplan.odb: build/csa_port/abstract/csa_port.lef flow/csa_top.pdn.tcl
