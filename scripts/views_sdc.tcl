# Both corners are loaded, so that the port delays are written against the
# register nearest the mean clock arrival (-reference_pin), which holds at
# every corner. A session of one corner would write that corner's mean as a
# number.
define_corners slow fast
foreach lib $::env(VIEWS_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEWS_LIBS_FAST) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEWS_DB)

# the port budgets count from the clock arrivals of the extracted layout
read_spef -corner slow $::env(VIEWS_SPEF)
read_spef -corner fast $::env(VIEWS_SPEF)
set ::clock_tree_built 1
source $::env(VIEWS_MODE_SDC)
write_sdc -no_timestamp -digits 3 $::env(VIEWS_SDC)
