# SDC lookups that match nothing stop the run
#
# OpenSTA only warns when a get_* command in an SDC matches nothing, and the
# constraint then covers nothing. While an SDC is read that warning becomes an
# error. Lookups made by the flow scripts themselves keep the plain warning.

if { [info commands ::sta::sta_warn_unchecked] == "" } {
  set ::reading_sdc 0

  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn { id msg } {
    if { $::reading_sdc && [string match "*not found*" $msg] } {
      utl::error FLW 901 "SDC matches nothing: $msg (STA-$id)"
    }
    ::sta::sta_warn_unchecked $id $msg
  }

  rename ::read_sdc ::read_sdc_unchecked
  proc ::read_sdc { args } {
    set ::reading_sdc 1
    set failed [catch { uplevel 1 [list ::read_sdc_unchecked {*}$args] } result options]
    set ::reading_sdc 0
    return -options $options $result
  }
}
