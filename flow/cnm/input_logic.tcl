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
