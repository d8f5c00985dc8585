# ---------------------------------------------------------------
# scan.mk: simulator command of the scan shift test
# ---------------------------------------------------------------
# $(call scan_simulate,RUN_DIR,DEFINES,FILES,CHAINS,VERDICT)
# The netlists run from X with the kit's cell models and without their
# specify blocks. Without a verdict only exit 0 is a pass: the simulator
# exits 1 on $error.
define scan_simulate
	@mkdir -p $(1)
	cd $(1) && $(POPPY_SIM) $(foreach define,$(2),+define+$(define)) -nospecify --top pbc_scan_tb \
	  $(3) +chains=$(4) > shift.log 2>&1; \
	  status=$$?; tail -42 shift.log; $(if $(5),$(5),exit $$status)
endef
