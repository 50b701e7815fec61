LEVEL ?= csa_port
BUILD := build/$(LEVEL)
# The thread counts are pinned: detailed routing's result depends on them, and a stage repeats
# exactly only at the count that it was recorded with. Every stage runs at 8; the repair passes on
# the routed database ran at 4 up to top run 16.
THREADS := 8
ROUTED_THREADS := 8
OPENROAD := openroad -threads $(THREADS) -exit -no_init
RTL_csa_port := $(wildcard rtl/common/*.v rtl/port/*.v)
RTL_csa_top := $(wildcard rtl/*/*.v)
RTL := $(RTL_$(LEVEL))
CFG := flow/$(LEVEL).cfg.tcl
SDC := constraints/$(LEVEL).func.sdc

export LEVEL

.DELETE_ON_ERROR:

.PHONY: synth floorplan pdn place cts route eco final views abstract image check_floorplan check_place check signoff model clean FORCE fourstate scan_shift

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
views: $(BUILD)/views/done
abstract: $(BUILD)/abstract/done

# STAGE INPUTS
# A stage is redone when the content of its inputs changes, not their dates, because a checkout
# is laid anew while the build folder is kept.
STAMP := $(BUILD)/stamps
INPUTS_synth := $(RTL) flow/synth.tcl flow/abc.script $(CFG):SYNTHESIS
INPUTS_floorplan := $(wildcard flow/$(LEVEL).rc.tcl) flow/floorplan.tcl flow/$(LEVEL).floorplan.tcl flow/kit.tcl $(SDC) "$(CFG):FLOOR PLAN"
INPUTS_pdn := flow/pdn.tcl $(wildcard flow/$(LEVEL).pdn.tcl) "$(CFG):POWER GRID"
INPUTS_place := $(wildcard flow/$(LEVEL).rc.tcl) flow/place.tcl flow/fence_members.tcl flow/$(LEVEL).place.tcl flow/scan_chains.tcl flow/kit.tcl $(SDC) $(CFG):SCAN $(CFG):PLACEMENT
INPUTS_cts := $(wildcard flow/$(LEVEL).legalize.tcl flow/$(LEVEL).rc.tcl) flow/cts.tcl flow/fence_members.tcl flow/repair_sdc.tcl flow/clock_branches.tcl flow/sram_leaves.tcl flow/$(LEVEL).cts.tcl $(wildcard flow/$(LEVEL).scan_ends.tcl) flow/kit.tcl $(SDC) "$(CFG):CLOCK TREE AND REPAIR"
INPUTS_route := $(wildcard flow/$(LEVEL).legalize.tcl flow/$(LEVEL).rc.tcl) flow/route.tcl flow/incremental_route.tcl $(wildcard flow/$(LEVEL).route.tcl) flow/rail_stacks.tcl flow/fence_members.tcl flow/repair_sdc.tcl flow/kit.tcl $(SDC) $(CFG):ROUTING
INPUTS_eco := $(wildcard flow/$(LEVEL).legalize.tcl flow/$(LEVEL).rc.tcl) flow/eco.tcl flow/incremental_route.tcl $(wildcard flow/$(LEVEL).eco.tcl flow/$(LEVEL).changes.tcl flow/$(LEVEL).clock_procs.tcl flow/$(LEVEL).scan_ends.tcl) flow/extract.tcl flow/clock_branches.tcl flow/fence_members.tcl flow/repair_sdc.tcl flow/kit.tcl $(SDC) $(CFG):ECO
INPUTS_routed := $(wildcard flow/$(LEVEL).legalize.tcl flow/$(LEVEL).rc.tcl flow/$(LEVEL).eco_routed.tcl flow/$(LEVEL).changes.tcl flow/$(LEVEL).clock_procs.tcl) flow/extract.tcl flow/incremental_route.tcl flow/clock_branches.tcl flow/fence_members.tcl flow/repair_sdc.tcl flow/kit.tcl $(SDC) "$(CFG):ROUTED REPAIR"
INPUTS_late := $(wildcard flow/$(LEVEL).legalize.tcl flow/$(LEVEL).rc.tcl flow/$(LEVEL).eco_late.tcl flow/$(LEVEL).eco_routed.tcl flow/$(LEVEL).changes.tcl flow/$(LEVEL).clock_procs.tcl) flow/extract.tcl flow/incremental_route.tcl flow/clock_branches.tcl flow/fence_members.tcl flow/repair_sdc.tcl flow/kit.tcl $(SDC) "$(CFG):ROUTED REPAIR" "$(CFG):LATE CLOCK BRANCHES"
INPUTS_final := flow/final.tcl flow/stream.py flow/feed_points.tcl flow/kit.tcl $(SDC) $(CFG):FINISHING
INPUTS_views := flow/abstract.tcl flow/kit.tcl $(SDC)

$(STAMP)/%.sum: FORCE
	@flow/stamp.sh $@ $(INPUTS_$*)

$(BUILD)/synth.v: $(STAMP)/synth.sum
	mkdir -p $(BUILD)/logs
	yosys -c flow/synth.tcl -q -l $(BUILD)/logs/synth.log

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(STAMP)/floorplan.sum
	$(OPENROAD) flow/floorplan.tcl -log $(BUILD)/logs/floorplan.log

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(STAMP)/pdn.sum
	$(OPENROAD) flow/pdn.tcl -log $(BUILD)/logs/pdn.log

$(BUILD)/place.odb: $(BUILD)/pdn.odb $(STAMP)/place.sum
	$(OPENROAD) flow/place.tcl -log $(BUILD)/logs/place.log

$(BUILD)/cts.odb: $(BUILD)/place.odb $(STAMP)/cts.sum
	$(OPENROAD) flow/cts.tcl -log $(BUILD)/logs/cts.log

$(BUILD)/route.odb: $(BUILD)/cts.odb $(STAMP)/route.sum
	$(OPENROAD) flow/route.tcl -log $(BUILD)/logs/route.log

# Last fixes on the routed database, as an ECO. A level with a repair on the routed database runs
# it in sessions of its own on the ECO's result, routed_passes of them (its settings), each a stage
# of its own on the one before, so that a change to that repair redoes its passes and not the ECO.
ROUTED_PASSES := $(if $(wildcard flow/$(LEVEL).eco_routed.tcl),$(shell awk '$$1 == "set" && $$2 == "routed_passes" {print $$3}' $(CFG)))
ifeq ($(ROUTED_PASSES),)
$(BUILD)/eco.odb: $(BUILD)/route.odb $(STAMP)/eco.sum
	$(OPENROAD) flow/eco.tcl -log $(BUILD)/logs/eco.log
else
$(BUILD)/eco_first.odb: $(BUILD)/route.odb $(STAMP)/eco.sum
	$(OPENROAD) flow/eco.tcl -log $(BUILD)/logs/eco.log
	mv $(BUILD)/eco.odb $@

define routed_pass
$(BUILD)/eco_pass$(1).odb: $(2) $(STAMP)/routed.sum
	ROUTED_PASS=$(1) openroad -threads $(ROUTED_THREADS) -exit -no_init flow/$(LEVEL).eco_routed.tcl -log $(BUILD)/logs/eco_routed$(1).log
endef
$(foreach pass,$(shell seq 1 $(ROUTED_PASSES)),$(eval $(call routed_pass,$(pass),$(BUILD)/$(if $(filter 1,$(pass)),eco_first,eco_pass$(shell expr $(pass) - 1)).odb)))

# Then the late clock branches, in a stage of their own (flow/csa_top.eco_late.tcl).
$(BUILD)/eco.odb: $(BUILD)/eco_pass$(ROUTED_PASSES).odb $(STAMP)/late.sum
	openroad -threads $(ROUTED_THREADS) -exit -no_init flow/$(LEVEL).eco_late.tcl -log $(BUILD)/logs/eco_late.log
endif

$(BUILD)/final.odb: $(BUILD)/eco.odb $(STAMP)/final.sum
	$(OPENROAD) flow/final.tcl -log $(BUILD)/logs/final.log
	$(PYTHON_EXE) flow/stream.py $(LEVEL)
	cp $(BUILD)/final.gds $(BUILD)/views/$(LEVEL).gds
	$(if $(filter csa_top,$(LEVEL)),$(OPENROAD) flow/feed_points.tcl -log $(BUILD)/logs/feed_points.log)

# HAND-OFF VIEWS
# The partition's views after its clock tree, for a first look at the top before the partition is
# routed (make abstract). The top's own flow reads only the routed partition's views.
$(BUILD)/abstract/done: $(BUILD)/cts.odb $(STAMP)/views.sum
	rm -rf $(BUILD)/abstract.new
	mkdir -p $(BUILD)/abstract.new $(BUILD)/abstract
	cp $(BUILD)/scan_chains.txt $(BUILD)/abstract.new/$(LEVEL).scan_chains.txt
	STAGE=cts VIEWS=abstract CORNER=fast $(OPENROAD) flow/abstract.tcl -log $(BUILD)/logs/abstract_fast.log
	STAGE=cts VIEWS=abstract CORNER=typ $(OPENROAD) flow/abstract.tcl -log $(BUILD)/logs/abstract_typ.log
	STAGE=cts VIEWS=abstract CORNER=slow $(OPENROAD) flow/abstract.tcl -log $(BUILD)/logs/abstract_slow.log
	flow/update_views.sh $(BUILD)/abstract.new $(BUILD)/abstract
	touch $@

$(BUILD)/abstract/$(LEVEL).lef: $(BUILD)/abstract/done
	@test -f $@

$(BUILD)/views/done: $(BUILD)/final.odb $(STAMP)/views.sum
	rm -rf $(BUILD)/views.new
	mkdir -p $(BUILD)/views.new $(BUILD)/views
	cp $(BUILD)/scan_chains.txt $(BUILD)/views.new/$(LEVEL).scan_chains.txt
	STAGE=final VIEWS=views CORNER=fast $(OPENROAD) flow/abstract.tcl -log $(BUILD)/logs/views_fast.log
	STAGE=final VIEWS=views CORNER=typ $(OPENROAD) flow/abstract.tcl -log $(BUILD)/logs/views_typ.log
	STAGE=final VIEWS=views CORNER=slow $(OPENROAD) flow/abstract.tcl -log $(BUILD)/logs/views_slow.log
	flow/update_views.sh $(BUILD)/views.new $(BUILD)/views
	touch $@

$(BUILD)/views/$(LEVEL).lef: $(BUILD)/views/done
	@test -f $@

# Layout pictures for the run records. The GUI renders offscreen, and the picture is cut to 64
# colours to keep it small.
STAGE ?= place
image: $(BUILD)/$(STAGE).odb flow/image.tcl
	STAGE=$(STAGE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -no_init flow/image.tcl -log $(BUILD)/logs/image.log
	convert $(BUILD)/$(STAGE).png -colors 64 runs/$(LEVEL).$(STAGE).png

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

# Every level from the checkout to GDS, the sign-off command at each, and the project's own checks.
signoff:
	tests/signoff.sh

# Protocol models, outside CI.
model:
	$(MAKE) -C model model

clean:
	rm -rf $(BUILD)

# The top is made on the routed partition's views from its floor plan on (flow/csa_top.cfg.tcl), and
# its tree on the partition's clock latency. A view is replaced only when its content changes.
ifeq ($(LEVEL),csa_top)
build/csa_port/views/done: FORCE
	$(MAKE) LEVEL=csa_port views

build/csa_port/views/%: build/csa_port/views/done
	@test -f $@

build/csa_top/floorplan.odb: build/csa_port/views/csa_port.lef $(foreach corner,slow typ fast,build/csa_port/views/csa_port_$(corner).lib)
build/csa_top/cts.odb: build/csa_port/clock_latency.txt
build/csa_top/place.odb: build/csa_port/views/csa_port.scan_chains.txt
build/csa_top/final.odb: build/csa_port/views/csa_port.gds
endif

include flow/sims.mk
include flow/timing.mk
