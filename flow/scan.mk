# ---------------------------------------------------------------
# scan.mk: scan chain report and shift simulation
# ---------------------------------------------------------------
SCAN_BUILD   := $(FLOW_ROOT)/build/scan
SCAN_STAGE   ?= 6_final
SCAN_BENCH   := $(FLOW_ROOT)/tests/scan/pbc_scan_tb.sv
SCAN_LIBS    := $(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),--lib $(lib))
SCAN_MACROS  := $(addprefix $(FLOW_ROOT)/sim/macros/,$(SRAM_NAMES:%=%.sv))
SCAN_CELLS   := $(SCAN_BUILD)/models/asap7_cells.v

SCAN_BANK_NETLIST := $(SCAN_BUILD)/pbc_bank/$(SCAN_STAGE).v
SCAN_TOP_NETLIST  := $(SCAN_BUILD)/pbc_top/$(SCAN_STAGE).v

# ===============================================================
# Netlists
# ===============================================================
# The flow writes the netlists of global placement and of the final
# layout; any other step's netlist is written from its database.
scan_results = $(if $(filter 6_final,$(SCAN_STAGE)),$(call final_of,$(1)),$(call results_of,$(1)))

define scan_netlist
$(SCAN_BUILD)/$(1)/$(SCAN_STAGE).v: FORCE
	@mkdir -p $$(@D)
	if [ -f $(call scan_results,$(1))/$(SCAN_STAGE).v ]; then \
	  cp $(call scan_results,$(1))/$(SCAN_STAGE).v $$@; \
	else \
	  $(call orfs_script,$(1),$(2),$(FLOW_HOOKS)/export_verilog.tcl,scan_netlist, \
	    EXPORT_ODB=$(call scan_results,$(1))/$(SCAN_STAGE).odb EXPORT_VERILOG=$$@); \
	fi
endef

$(eval $(call scan_netlist,pbc_bank,$(BANK_SDC)))
$(eval $(call scan_netlist,pbc_top,$(TOP_SDC)))

# ===============================================================
# Slot shares and chain lengths
# ===============================================================
# Each report also writes the chains' lengths and polarities that the shift
# simulation expects.
scan-report-bank: $(SCAN_BANK_NETLIST)
	python3 $(FLOW_ROOT)/scripts/scan_report.py --bank $(SCAN_BANK_NETLIST) $(SCAN_LIBS) \
	  --chains-out $(SCAN_BUILD)/pbc_bank/chains.txt > $(SCAN_BUILD)/pbc_bank/scan_report.txt; \
	  status=$$?; cat $(SCAN_BUILD)/pbc_bank/scan_report.txt; exit $$status

scan-report: $(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST)
	python3 $(FLOW_ROOT)/scripts/scan_report.py --bank $(SCAN_BANK_NETLIST) --top $(SCAN_TOP_NETLIST) \
	  $(SCAN_LIBS) --chains-out $(SCAN_BUILD)/pbc_top/chains.txt > $(SCAN_BUILD)/scan_report.txt; \
	  status=$$?; cat $(SCAN_BUILD)/scan_report.txt; exit $$status

# The report must fail on a bank netlist whose chains 0 and 1 were made
# 60 flops shorter and longer.
scan-report-unbalanced: $(SCAN_BANK_NETLIST)
	python3 $(FLOW_ROOT)/tests/cases/scan/unbalance_chains.py --bank $(SCAN_BANK_NETLIST) $(SCAN_LIBS) \
	  -o $(SCAN_BUILD)/pbc_bank/unbalanced.v
	python3 $(FLOW_ROOT)/scripts/scan_report.py --bank $(SCAN_BUILD)/pbc_bank/unbalanced.v $(SCAN_LIBS) \
	  > $(SCAN_BUILD)/pbc_bank/unbalanced_report.txt; \
	  status=$$?; cat $(SCAN_BUILD)/pbc_bank/unbalanced_report.txt; \
	  test $$status -ne 0 && grep -q "^FAIL: bank chains differ" $(SCAN_BUILD)/pbc_bank/unbalanced_report.txt

# ===============================================================
# Shift simulation
# ===============================================================
# The kit models only the RVT cells, so each other flavour gets a renamed
# copy at run time.
$(SCAN_CELLS): $(FLOW_ROOT)/flow/kit.mk
	@mkdir -p $(@D)
	rm -f $@.new
	cat $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*.v $(ASAP7_DIR)/verilog/stdcell/empty.v > $@.rvt
	$(foreach vt,$(CELL_VTS),sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(vt:%VT=%)/g' $@.rvt >> $@.new &&) true
	mv $@.new $@
	rm -f $@.rvt

scan-sim-bank: scan-report-bank $(SCAN_CELLS)
	$(call scan_simulate,$(SCAN_BUILD)/pbc_bank/sim,, \
	  $(SCAN_BENCH) $(SCAN_BANK_NETLIST) $(SCAN_CELLS) $(SCAN_MACROS),$(SCAN_BUILD)/pbc_bank/chains.txt)

# The bank alone goes first. At the top the group clocks come from the
# stagger controller, with the four banks' netlists in the top's.
scan-sim-top: scan-report $(SCAN_CELLS) | scan-sim-bank
	$(call scan_simulate,$(SCAN_BUILD)/pbc_top/sim,PBC_SCAN_TOP, \
	  $(SCAN_BENCH) $(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST) $(SCAN_CELLS) $(SCAN_MACROS),$(SCAN_BUILD)/pbc_top/chains.txt)

scan: scan-sim-top

# The shift of the unbalanced netlist must fail on chains 0 and 1 alone,
# against the lengths that the bank's own report expects.
scan-sim-negative: scan-report-unbalanced scan-report-bank $(SCAN_CELLS)
	$(call scan_simulate,$(SCAN_BUILD)/pbc_bank/sim_negative,, \
	  $(SCAN_BENCH) $(SCAN_BUILD)/pbc_bank/unbalanced.v $(SCAN_CELLS) $(SCAN_MACROS),$(SCAN_BUILD)/pbc_bank/chains.txt, \
	  test $$status -ne 0 && test "$$(grep -c 'FAIL$$' shift.log)" -eq 2 \
	    && test "$$(grep -cE '^chain +[01]: .*FAIL$$' shift.log)" -eq 2)

.PHONY: scan scan-report scan-report-bank scan-report-unbalanced scan-sim-bank scan-sim-top scan-sim-negative
