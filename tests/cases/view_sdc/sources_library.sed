# Case for make check-view-sdc: a view SDC that sources the sign-off
# library, as the constraints themselves do
# expect: FAIL .*stch_func_slow.sdc.*source
/^set_units /i\
source /opt/signoff/sdc.tcl
