# Surplus hold buffers
# Hold is repaired after the tree to 25 ps on placement estimates, and those
# buffers packed the suppression table's rows to 0.9 to 1.0 of their area
# (t9f: 6,468 buffers, 4,549 of them in the table). On global routing
# parasitics most of those paths keep 30 ps or more, so a hold buffer whose
# paths keep the margin at every corner without it is taken out again.
proc remove_surplus_hold_buffers { margin } {
  set block [ord::get_db_block]
  set removed 0
  set kept 0
  suppress_message RSZ 26
  foreach inst [$block getInsts] {
    if { ![string match hold* [$inst getName]] || [$inst isFixed] } {
      continue
    }
    set name [$inst getName]
    set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
    set delay [expr { max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall]) }]
    set slack [get_property [get_pins $name/Y] slack_min]
    set output [[$inst findITerm Y] getNet]
    if { $slack == "INF" || $slack - $delay < $margin || [llength [$output getBTerms]] > 0 } {
      incr kept
      continue
    }
    # The resizer removes them, since the parasitics estimate loses track of
    # nets taken out of the database directly (EST-0104). remove_buffers with
    # no name or an unknown one strips every buffer, so it gets one name that
    # exists.
    remove_buffers $name
    incr removed
  }
  unsuppress_message RSZ 26
  utl::info FLW 990 "Removed $removed hold buffers whose paths keep $margin ps without them, kept $kept."
}
