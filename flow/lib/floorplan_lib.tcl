# Floorplan procedures

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match DECAP* [$master getName]] || [string match FILL* [$master getName]]}]
}

# Cell area as planned, every flop but the kept ones counted as a scan flop
proc planned_cell_area {insts scan_master keep_patterns} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    if {[scan_is_flop $master] && ![scan_matches [$inst getName] $keep_patterns]} {
      set master $scan_master
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# Collect a group: named cells and the logic that feeds only them
proc group_cells {patterns scan_master keep_patterns} {
  set inside [dict create]
  set work {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_matches [$inst getName] $patterns] && ![[$inst getMaster] isBlock]} {
      dict set inside $inst 1
      lappend work $inst
    }
  }
  while {[llength $work] > 0} {
    set next {}
    foreach inst $work {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach source [$net getITerms] {
          set driver [$source getInst]
          if {![$source isOutputSignal] || [dict exists $inside $driver]} {
            continue
          }
          set master [$driver getMaster]
          if {[$master isBlock] || [scan_is_flop $master] || [string match ICG* [$master getName]]} {
            continue
          }
          set contained 1
          foreach output [$driver getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
              continue
            }
            foreach load [[$output getNet] getITerms] {
              if {$load ne $output && ![dict exists $inside [$load getInst]]} {
                set contained 0
                break
              }
            }
            if {[llength [[$output getNet] getBTerms]] > 0} {
              set contained 0
            }
          }
          if {$contained} {
            dict set inside $driver 1
            lappend next $driver
          }
        }
      }
    }
    set work $next
  }
  set cells [dict keys $inside]
  set area [planned_cell_area $cells $scan_master $keep_patterns]
  return [list $cells $area]
}

proc make_region {name boxes cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    puts [format "floorplan: region %s box {%s}" $name [join [lmap value $box {format %.2f $value}] " "]]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "floorplan: region $name holds [llength $cells] cells"
}

# Lines of an outline record (scripts/record_outline.py), each a list of its
# fields, in the database's units
proc read_outline_record {path dbu} {
  set record {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line ne "" && ![string match #* $line]} {
      lappend record [split $line "\t"]
    }
  }
  close $file
  set units [lindex [lsearch -inline -index 0 $record units] 1]
  if {$units != $dbu} {
    error "floorplan: $path is in $units units a micron, the database in $dbu"
  }
  return $record
}

# Place each signal pin on its recorded shape, every pin off the south edge
# raised by rise (database units)
proc place_recorded_pins {block record rise} {
  set placed 0
  foreach entry [lsearch -all -inline -index 0 $record pin] {
    lassign $entry kind name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: the netlist has no port $name"
    }
    if {$y0 > 0} {
      incr y0 $rise
      incr y1 $rise
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    incr placed
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "floorplan: port [$bterm getName] has no recorded pin"
    }
  }
  puts "floorplan: $placed pins placed"
}
