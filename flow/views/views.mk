# ============================================================================
# views.mk : further hand-off views
# ============================================================================

.PHONY: views-extra views-supply

# ----------------------------------------------------------------------------
# Netlist for LVS and parasitics by corner
# ----------------------------------------------------------------------------
# The slow and fast parasitics are the nominal extraction scaled as sign-off
# scales it (ECO_CAP_SCALE); typical is the nominal extraction itself.
PG_NETLIST_CDL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl

views-extra:
	@for input in $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef $(PG_NETLIST_CDL); do \
	  test -s $$input || { echo "views-extra: $$input is missing or empty"; exit 1; }; \
	done
	mkdir -p $(VIEWS)
	PG_NETLIST_DB=$(FINAL_RESULTS)/6_final.odb PG_NETLIST_CDL=$(PG_NETLIST_CDL) PG_NETLIST_OUT=$(VIEWS)/stch_pg.v \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/views/pg_netlist.tcl
	for pair in $(ECO_CAP_SCALE); do \
	  python3 flow/scale_spef.py $(FINAL_RESULTS)/6_final.spef $${pair#*:} $(VIEWS)/stch_$${pair%%:*}.spef.partial \
	    || exit 1; \
	  mv $(VIEWS)/stch_$${pair%%:*}.spef.partial $(VIEWS)/stch_$${pair%%:*}.spef; \
	done
	cp $(FINAL_RESULTS)/6_final.spef $(VIEWS)/stch_typ.spef
	@for corner in $(VIEW_CORNERS); do \
	  test -s $(VIEWS)/stch_$$corner.spef || { echo "views-extra: no parasitics written for corner $$corner"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Supply reports
# ----------------------------------------------------------------------------
# Static IR drop at the peak workload power and supply electromigration at
# 1.25 times it, each in a session of flow/checks/supply_em.tcl of its own
# (variant views), from the workload power of the sign-off run
SUPPLY_VIEWS_LOGS = $(dir $(SUPPLY_EM_LOGS))views

views-supply:
	@test -s "$(SUPPLY_EM_DB)" || { echo "views-supply: no routed database $(SUPPLY_EM_DB)"; exit 1; }
	@test -s "$(SUPPLY_EM_SPEF)" || { echo "views-supply: no parasitics $(SUPPLY_EM_SPEF)"; exit 1; }
	@test -s "$(SUPPLY_EM_POWER)" || { echo "views-supply: no per-instance workload power $(SUPPLY_EM_POWER)" \
	  "(the sign-off run writes it)"; exit 1; }
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/stch_ir.rpt $(VIEWS)/stch_em.rpt
	@for kind in ir em; do \
	  echo "views-supply: $(VIEWS)/stch_$$kind.rpt, log $(SUPPLY_VIEWS_LOGS)/supply_$$kind.log"; \
	  SUPPLY_EM_REPORT=$(VIEWS)/stch_$$kind.rpt SUPPLY_EM_REPORT_KIND=$$kind \
	    $(SUPPLY_EM_RUN) FLOW_VARIANT=views RUN_LOG_NAME_STEM=supply_$$kind > /dev/null \
	    || { tail -n 5 $(SUPPLY_VIEWS_LOGS)/supply_$$kind.log; exit 1; }; \
	  test -s $(VIEWS)/stch_$$kind.rpt || { echo "views-supply: no stch_$$kind.rpt written"; exit 1; }; \
	done
	cat $(VIEWS)/stch_ir.rpt $(VIEWS)/stch_em.rpt
