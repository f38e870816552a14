# Extraction on a route with violations
# The router's extraction stops on shorts and opens unless told to keep its result.
if {$design eq "gpll_engine"} {
  lappend extract_options -allow_connection_faults
}
