# ---------------------------------------------------------------
# xcheck.mk: simulator command of the four-state reset check
# ---------------------------------------------------------------
# $(call xcheck_simulate,RUN_DIR,FILES,VERDICT)
# The simulator starts every register unknown, and netlists run without
# their specify blocks. Without a verdict only exit 0 is a pass: the
# simulator exits 1 on $error.
define xcheck_simulate
	@mkdir -p $(1)
	cd $(1) && $(POPPY_SIM) -nospecify --top pbc_xcheck_tb $(2) > xcheck.log 2>&1; \
	  status=$$?; grep -v '^ *Time:' xcheck.log | tail -12; $(if $(3),$(3),exit $$status)
endef
