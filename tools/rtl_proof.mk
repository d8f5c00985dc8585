# ---------------------------------------------------------------
# rtl_proof.mk: new RTL against release 1.2, register by register
# ---------------------------------------------------------------
RTL_PROOF_RELEASE ?= 3aaf1d2
RTL_PROOF_PATCHES ?= eco/pbc_cfg.patch
RTL_PROOF_DIR     := $(FLOW_ROOT)/build/rtl_proof
RTL_PROOF_THREADS ?= 4
RTL_PROOF_BUDGET  ?= 1800

# ===============================================================
# Release 1.2's RTL
# ===============================================================
# Release 1.1's RTL from the release commit, with the patches of that
# commit applied.
RTL_PROOF_RELEASE_DIR := $(RTL_PROOF_DIR)/release

rtl-proof-release:
	rm -rf $(RTL_PROOF_RELEASE_DIR)
	mkdir -p $(RTL_PROOF_RELEASE_DIR)
	git -C $(FLOW_ROOT) archive $(RTL_PROOF_RELEASE) rtl | tar -x -C $(RTL_PROOF_RELEASE_DIR)
	for patch in $(RTL_PROOF_PATCHES); do \
	  git -C $(FLOW_ROOT) show $(RTL_PROOF_RELEASE):$$patch \
	    | patch --quiet --fuzz=0 -p1 -d $(RTL_PROOF_RELEASE_DIR) || exit 1; \
	done

# ===============================================================
# One level
# ===============================================================
# The top is built flat with its banks' RTL. Both RTLs are synthesized
# with the flow's settings, which keep every register under its name. The
# release netlist is proved against the release RTL, and the new netlist
# against the release netlist with the registers paired by name. Registers
# of the new RTL alone (copies for load) are taken out and proved apart.
# Each proof's exit status is kept for the verdict. Scan follows the bank's
# equivalence check, with scan_en held low and scan_out taken off both
# sides.
RTL_PROOF_FILES_pbc_bank := $(notdir $(BANK_RTL))
RTL_PROOF_FILES_pbc_top  := $(notdir $(BANK_RTL) $(filter-out $(BANK_RTL),$(TOP_RTL)))
RTL_PROOF_SDC_pbc_bank   := $(BANK_SDC)
RTL_PROOF_SDC_pbc_top    := $(TOP_SDC)
RTL_PROOF_RESETS_pbc_bank := rst_n
RTL_PROOF_RESETS_pbc_top  := rst_n cfg_rst_n
RTL_PROOF_CLOCKS_pbc_bank := clk
RTL_PROOF_CLOCKS_pbc_top  := clk cfg_clk
RTL_PROOF_LIBS := $(foreach lib,$(SLOW_CELL_LIBS) $(SRAM_LIBS),--lib $(lib))

# $(call rtl_proof_synthesize,DESIGN,OUT_DIR,RTL)
# The flow's synthesis script and settings, without the run record: the
# record ends with exit 2 on the top's multicycle paths to u_bank*/scan_en,
# which name pins of the bank macro and find nothing in the flat top. These
# exceptions are timing only.
define rtl_proof_synthesize
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(RTL_PROOF_SDC_$(1)) SYNTH_RTL='$(strip $(3))' \
	SYNTH_RESETS='$(RTL_PROOF_RESETS_$(1))' SYNTH_CELL_LIBS='$(strip $(SYNTH_CELL_LIBS))' \
	SYNTH_MACRO_LIBS='$(strip $(SRAM_LIBS))' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS=$(RTL_PROOF_THREADS) $(GATESYN) $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -30 $(2)/synth.log; exit 1; }
endef

# $(call rtl_proof_level,DESIGN,NEW_RTL_DIR,OUT_DIR)
define rtl_proof_level
	rm -rf $(3)
	mkdir -p $(3)/release_synth $(3)/new_synth $(3)/release/in
	$(call rtl_proof_synthesize,$(1),$(3)/release_synth,$(addprefix $(RTL_PROOF_RELEASE_DIR)/rtl/,$(RTL_PROOF_FILES_$(1))))
	$(call rtl_proof_synthesize,$(1),$(3)/new_synth,$(addprefix $(2)/,$(RTL_PROOF_FILES_$(1))))
	$(GATESYN) ref --top $(1) $(RTL_PROOF_LIBS) --remove-port scan_out \
	  --findings $(3)/release/in/reference.found -o $(3)/release/in/reference.v \
	  $(addprefix $(RTL_PROOF_RELEASE_DIR)/rtl/,$(RTL_PROOF_FILES_$(1))) > $(3)/reference.log 2>&1 \
	  || { tail -20 $(3)/reference.log; exit 1; }
	python3 $(TOOLS_DIR)/rtl_proof.py jobs $(call rtl_proof_job_args,$(1),$(3)) \
	  --release-netlist $(3)/release_synth/$(1).v --new-netlist $(3)/new_synth/$(1).v \
	  --stages $(3)/release_synth/stages
	$(call rtl_proof_run,$(3),release pairs)
	python3 $(TOOLS_DIR)/rtl_proof.py copies $(call rtl_proof_job_args,$(1),$(3))
	$(call rtl_proof_run,$(3),single copies)
endef

# $(call rtl_proof_job_args,DESIGN,OUT_DIR)
rtl_proof_job_args = --design $(1) --dir $(2) $(foreach clock,$(RTL_PROOF_CLOCKS_$(1)),--clock $(clock)) \
  --constant scan_en=0 --remove-output scan_out --budget $(RTL_PROOF_BUDGET) \
  --threads $(RTL_PROOF_THREADS) $(RTL_PROOF_LIBS)

# $(call rtl_proof_run,OUT_DIR,PROOFS): each proof whose job was written
define rtl_proof_run
	for link in $(2); do \
	  if [ -f $(1)/$$link/job.yaml ]; then \
	    ( cd "$$(realpath $(1)/$$link)" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > status ); \
	  fi; \
	done
endef

# ===============================================================
# Proof of both levels
# ===============================================================
# The levels run one after the other, to keep to the proof's thread count.
RTL_PROOF_LEVELS := pbc_bank pbc_top

$(addprefix rtl-proof-,$(RTL_PROOF_LEVELS)): rtl-proof-%: rtl-proof-release
	$(call rtl_proof_level,$*,$(RTL_DIR),$(RTL_PROOF_DIR)/$*)

rtl-proof: $(addprefix rtl-proof-,$(RTL_PROOF_LEVELS))
	python3 $(TOOLS_DIR)/rtl_proof.py summary \
	  $(foreach level,$(RTL_PROOF_LEVELS),--level $(level)=$(RTL_PROOF_DIR)/$(level))

.NOTPARALLEL: rtl-proof

# ===============================================================
# Cases
# ===============================================================
# $(call rtl_proof_case,CASE_DIR,PATCH): the top with a patched copy of
# the new RTL
define rtl_proof_case
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(RTL_DIR) $(1)/rtl
	patch --quiet --fuzz=0 -p1 -d $(1) < $(2)
	$(call rtl_proof_level,pbc_top,$(1)/rtl,$(1)/pbc_top)
endef

# Bad input: a packet counter that steps by two must fail, on that counter
RTL_PROOF_NEGATIVE := $(RTL_PROOF_DIR)/negative

rtl-proof-negative: rtl-proof-release
	$(call rtl_proof_case,$(RTL_PROOF_NEGATIVE),$(FLOW_ROOT)/tests/cases/rtl_proof/packet_count_step.patch)
	python3 $(TOOLS_DIR)/rtl_proof.py summary --level pbc_top=$(RTL_PROOF_NEGATIVE)/pbc_top \
	  > $(RTL_PROOF_NEGATIVE)/summary.txt; \
	  status=$$?; cat $(RTL_PROOF_NEGATIVE)/summary.txt; \
	  test $$status -ne 0 && grep -q '^pbc_top   FAIL .*u_cfg\.packet_count_q' $(RTL_PROOF_NEGATIVE)/summary.txt

# A register copied for load must pass, listed with its source
RTL_PROOF_COPIES := $(RTL_PROOF_DIR)/copies

rtl-proof-copies: rtl-proof-release
	$(call rtl_proof_case,$(RTL_PROOF_COPIES),$(FLOW_ROOT)/tests/cases/rtl_proof/release_dropped_copy.patch)
	python3 $(TOOLS_DIR)/rtl_proof.py summary --level pbc_top=$(RTL_PROOF_COPIES)/pbc_top \
	  | tee $(RTL_PROOF_COPIES)/summary.txt
	grep -q '^pbc_top   PASS .*u_cfg\.release_dropped_clear_q <- u_cfg\.release_dropped_q' \
	  $(RTL_PROOF_COPIES)/summary.txt

.PHONY: rtl-proof rtl-proof-release rtl-proof-negative rtl-proof-copies $(addprefix rtl-proof-,$(RTL_PROOF_LEVELS))
