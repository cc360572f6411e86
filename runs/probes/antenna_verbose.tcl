# ============================================================================
# antenna_verbose.tcl : check_antennas -verbose report of a database
# ============================================================================
# Input of runs/probes/antenna_gap.py:
#   ANTENNA_DB=DB.odb ANTENNA_REPORT=VERBOSE.rpt openroad -exit runs/probes/antenna_verbose.tcl
read_db $::env(ANTENNA_DB)
puts "antenna_verbose: [check_antennas -verbose -report_file $::env(ANTENNA_REPORT)] violations"
