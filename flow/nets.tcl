# A port, a cell pin (instance/pin) or a net, by name, to its net.
proc net_of {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    set inst [$block findInst $inst_name]
    if {$inst == "NULL"} {
      return NULL
    }
    return [[$inst findITerm $pin_name] getNet]
  }
  set port [$block findBTerm $name]
  if {$port != "NULL"} {
    return [$port getNet]
  }
  return [$block findNet $name]
}
