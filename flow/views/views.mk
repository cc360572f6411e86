# ============================================================================
# views.mk : further hand-off views
# ============================================================================

.PHONY: views-extra views-supply

# ----------------------------------------------------------------------------
# Netlists for LVS and timing, and parasitics by corner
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
	  PG_NETLIST_PLAIN=$(VIEWS)/stch.v \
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

# ----------------------------------------------------------------------------
# Standalone constraints
# ----------------------------------------------------------------------------
# One SDC for each sign-off mode and corner, with numeric port delays
# (flow/views/view_sdc.tcl), from the hand-off database and the corner's
# parasitics above, one session each
.PHONY: views-sdc check-view-sdc check-view-sdc-case

VIEW_SDC_MODES  = func shift
VIEW_SDC_DB    ?= $(FINAL_RESULTS)/6_final.odb
VIEW_SDC_LOGS  ?= $(CURDIR)/build/view_sdc
VIEW_SDC_CHECK ?= $(VIEW_SDC_LOGS)/check

views-sdc:
	@mkdir -p $(VIEW_SDC_LOGS)
	@for corner in $(VIEW_CORNERS); do \
	  test -s $(VIEWS)/stch_$$corner.spef || { echo "views-sdc: no parasitics $(VIEWS)/stch_$$corner.spef"; exit 1; }; \
	  for mode in $(VIEW_SDC_MODES); do \
	    log=$(VIEW_SDC_LOGS)/stch_$${mode}_$$corner.log; \
	    rm -f $(VIEWS)/stch_$${mode}_$$corner.sdc; \
	    VIEW_SDC_MODE=$$mode VIEW_SDC_CORNER=$$corner VIEW_SDC_DB=$(VIEW_SDC_DB) \
	      VIEW_SDC_SPEF=$(VIEWS)/stch_$$corner.spef VIEW_SDC_OUT=$(VIEWS)/stch_$${mode}_$$corner.sdc \
	      openroad -exit -no_init -no_splash -threads 1 flow/views/view_sdc.tcl > $$log 2>&1 \
	      || { tail -n 5 $$log; exit 1; }; \
	    grep "^view_sdc" $$log; \
	    test -s $(VIEWS)/stch_$${mode}_$$corner.sdc || { echo "views-sdc: no stch_$${mode}_$$corner.sdc"; exit 1; }; \
	  done; \
	done

# A fresh OpenSTA session for each mode and corner reads the views alone
# (netlist, parasitics, view SDC) with the kit's Liberty, under strace, and
# must open no file of the sign-off installation. Its worst setup and hold
# slack must equal the sign-off run's within 10 ps (flow/views/view_sdc_compare.py,
# which also refuses a view SDC with a source, a variable or a namespace).
VIEW_SDC_DIR     ?= $(VIEWS)
VIEW_SDC_NETLIST ?= $(VIEWS)/stch.v
VIEW_SDC_SIGNOFF ?= $(CURDIR)/$(SIGNOFF_DIR)/stch
VIEW_CHECK_MODES   ?= $(VIEW_SDC_MODES)
VIEW_CHECK_CORNERS ?= $(VIEW_CORNERS)
VIEW_CELL_LIB       = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
VIEW_MACRO_LIB      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist
VIEW_LIBS_slow      = $(VIEW_CELL_LIB)_slow_1p08V_125C.lib $(VIEW_MACRO_LIB)_slow_1p08V_125C.lib
VIEW_LIBS_typ       = $(VIEW_CELL_LIB)_typ_1p20V_25C.lib $(VIEW_MACRO_LIB)_typ_1p20V_25C.lib
VIEW_LIBS_fast      = $(VIEW_CELL_LIB)_fast_1p32V_m40C.lib $(VIEW_MACRO_LIB)_fast_1p32V_m55C.lib

check-view-sdc:
	@mkdir -p $(VIEW_SDC_CHECK)
	@status=0; logs=; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	  case $$corner in slow) libs="$(VIEW_LIBS_slow)";; typ) libs="$(VIEW_LIBS_typ)";; fast) libs="$(VIEW_LIBS_fast)";; \
	    *) echo "check-view-sdc: unknown corner $$corner"; exit 1;; esac; \
	  for mode in $(VIEW_CHECK_MODES); do \
	    log=$(VIEW_SDC_CHECK)/stch_$${mode}_$$corner.log; logs="$$logs $$log"; \
	    VIEW_CHECK_MODE=$$mode VIEW_CHECK_CORNER=$$corner VIEW_CHECK_CELL_LIB=$${libs% *} VIEW_CHECK_MACRO_LIB=$${libs#* } \
	      VIEW_CHECK_NETLIST=$(VIEW_SDC_NETLIST) VIEW_CHECK_SPEF=$(VIEWS)/stch_$$corner.spef \
	      VIEW_CHECK_SDC=$(VIEW_SDC_DIR)/stch_$${mode}_$$corner.sdc \
	      strace -f -qq -e trace=open,openat,execve -o $$log.files \
	      sta -no_init -no_splash -threads 1 -exit flow/views/view_sdc_check.tcl > $$log 2>&1 || status=1; \
	  done; \
	done; \
	python3 flow/views/view_sdc_compare.py $(VIEW_SDC_SIGNOFF) $(VIEW_SDC_DIR) $$logs || status=1; \
	exit $$status

# A view SDC that sources the sign-off library must fail the check
check-view-sdc-case:
	@rm -rf $(VIEW_SDC_CHECK)/case
	@mkdir -p $(VIEW_SDC_CHECK)/case
	sed -f tests/cases/view_sdc/sources_library.sed $(VIEWS)/stch_func_slow.sdc > $(VIEW_SDC_CHECK)/case/stch_func_slow.sdc
	@expect=$$(sed -n 's/^# expect: //p' tests/cases/view_sdc/sources_library.sed); \
	if $(MAKE) --no-print-directory check-view-sdc VIEW_SDC_DIR=$(VIEW_SDC_CHECK)/case VIEW_SDC_CHECK=$(VIEW_SDC_CHECK)/case \
	     VIEW_CHECK_MODES=func VIEW_CHECK_CORNERS=slow > $(VIEW_SDC_CHECK)/case/check.log 2>&1; then \
	  echo "sources_library.sed: the check passed a view SDC that sources a file"; exit 1; \
	fi; \
	grep -E "$$expect" $(VIEW_SDC_CHECK)/case/check.log || { echo "sources_library.sed: no '$$expect' in the check's output"; \
	  tail -n 5 $(VIEW_SDC_CHECK)/case/check.log; exit 1; }; \
	echo "sources_library.sed: failed as expected"
