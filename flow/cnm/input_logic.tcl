# Logic behind partition inputs: the cells between the registers and
# partition pins and the partition inputs whose names match the pattern.
# Synthesis leaves these cells unnamed, so they are found from the pins.
proc input_logic { block pattern } {
  set found {}
  set front {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
        lappend front [$iterm getNet]
      }
    }
  }
  while { $front != {} } {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { ![$iterm isOutputSignal] || [$master getType] == "BLOCK" || [$master isSequential]
             || [dict exists $found [$inst getName]] } {
          continue
        }
        dict set found [$inst getName] $inst
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

# Grant loop without SLVT
# The repair speeds up the paths from the partitions' requests into the
# suppression table with SLVT cells, and some of them also carry the grant
# loop, which must close without SLVT so that the B0 ECO keeps its room. Each
# SLVT cell of the loop's logic goes back to its LVT twin of the same outline
# where every path through it keeps a non-negative slack.
proc loop_without_slvt { } {
  set swapped 0
  set kept 0
  foreach inst [input_logic [ord::get_db_block] req_grant] {
    set master [[$inst getMaster] getName]
    if { ![string match *_SL $master] } {
      continue
    }
    set cell [get_cells [$inst getName]]
    replace_cell $cell [string range $master 0 end-2]L
    set slack 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      }
    }
    if { $slack < 0 } {
      replace_cell $cell $master
      incr kept
    } else {
      incr swapped
    }
  }
  utl::info FLW 962 "Grant loop: $swapped SLVT cells back to LVT, $kept kept for their own paths."
}
