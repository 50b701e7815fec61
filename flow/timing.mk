# FLAT TIMING, LINK TABLE AND UTILIZATION
# The scripts read the hand-off views and layouts of build/LEVEL by default. TOP_VIEWS, PORT_VIEWS,
# SYNTH_NETLIST, FLOORPLAN_DB and FINAL_DB on the command line point them elsewhere. Every session
# runs, even after one has failed, and the target fails at the end.
THREADS ?= 4
STA := sta -no_init -no_splash -exit -threads $(THREADS)
FLAT := build/flat

.PHONY: flat_timing link_table utilization clock_budget

flat_timing:
	@mkdir -p $(FLAT)
	@failed=""; \
	for corner in slow fast; do for mode in func shift; do \
	  log=$(FLAT)/flat_timing.$$mode.$$corner.log; \
	  CORNER=$$corner MODE=$$mode $(STA) flow/flat_timing.tcl > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	  grep -E "^(setup|hold|  setup|  hold|core_clk|rx_clk|rx_data. data|tx_data. data|FAIL|flat timing)" $$log || tail -n 3 $$log; \
	done; done; \
	if [ -n "$$failed" ]; then echo "flat_timing: FAIL ($$failed ), logs in $(FLAT)"; exit 1; fi; \
	echo "flat_timing: PASS"

link_table:
	@mkdir -p $(FLAT)
	@failed=""; table=$(FLAT)/link_table.$(LEVEL).csv; rm -f $$table; \
	for corner in slow fast; do \
	  log=$(FLAT)/link_table.$(LEVEL).$$corner.log; csv=$(FLAT)/link_table.$(LEVEL).$$corner.csv; rm -f $$csv; \
	  CORNER=$$corner TABLE=$$csv $(STA) flow/link_table.tcl > $$log 2>&1 || failed="$$failed $$corner"; \
	  grep -E "^(FAIL|link table)" $$log || tail -n 3 $$log; \
	  if [ -f $$csv ]; then if [ -f $$table ]; then tail -n +2 $$csv >> $$table; else cat $$csv > $$table; fi; fi; \
	done; \
	echo "table $$table"; \
	if [ -n "$$failed" ]; then echo "link_table $(LEVEL): FAIL ($$failed )"; exit 1; fi; \
	echo "link_table $(LEVEL): PASS"

utilization:
	@mkdir -p $(FLAT)
	@log=$(FLAT)/utilization.$(LEVEL).log; \
	openroad -threads $(THREADS) -exit -no_init -no_splash flow/utilization.tcl -log $$log > /dev/null; status=$$?; \
	grep -E "^($(LEVEL) |channel |u_port|north |FAIL|utilization )" $$log || tail -n 3 $$log; \
	exit $$status

# The partition's receive tree and core_clk insertion against the specification's budgets, on its
# hand-off views (flow/clock_budget.tcl), at both corners.
clock_budget:
	@mkdir -p $(FLAT)
	@failed=""; \
	for corner in slow fast; do \
	  log=$(FLAT)/clock_budget.$$corner.log; \
	  CORNER=$$corner $(STA) flow/clock_budget.tcl > $$log 2>&1 || failed="$$failed $$corner"; \
	  grep -E "^(rx_clk|rx_data|core_clk|  *earliest|  *registers|  *by bit|FAIL|clock budget)" $$log || tail -n 3 $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "clock_budget: FAIL ($$failed ), logs in $(FLAT)"; exit 1; fi; \
	echo "clock_budget: PASS"
