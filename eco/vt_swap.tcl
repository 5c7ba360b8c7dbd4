# Setup repair by Vt swap, judged on the extraction. A swap keeps the cell's footprint and pins, so the
# parasitics read from SPEF stay true, unlike the resizer's own moves, which estimate each net they
# touch again from its Steiner tree. While the worst setup slack is under MARGIN_PS, the combinational
# cell with the largest delay on the worst path that has a faster flavour (_R to _L or _SL, _L to _SL)
# takes the fastest one; a swap that makes the worst slack worse is undone and that cell left alone.
# Registers, clock gates and macros are never swapped. With a hold floor, a swap that takes the worst
# hold slack under the floor and under its value before the swap is undone too. Slacks are in ps.
# Prints each swap and returns their count.
proc swap_vt_on_extraction {margin_ps max_swaps {hold_floor_ps ""}} {
  set swaps 0
  set refused [dict create]
  while {$swaps < $max_swaps} {
    set end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set slack [get_property $end slack]
    if {$slack >= $margin_ps} {
      break
    }
    set best ""
    set best_delay -1
    set input_arrival ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $input_arrival ne ""} {
        set inst [$pin instance]
        set master [[$inst cell] name]
        set name [get_full_name $inst]
        if {![regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master] && [regexp {^(.*)_(R|L)$} $master -> base]
            && ![dict exists $refused $name] && [get_lib_cells -quiet */${base}_SL] ne ""
            && $arrival - $input_arrival > $best_delay} {
          set best $name
          set best_master $master
          set best_fast ${base}_SL
          set best_delay [expr {$arrival - $input_arrival}]
        }
      }
      set input_arrival $arrival
    }
    if {$best eq ""} {
      puts [format "vt_swap: worst slack %.1f ps, no cell left to swap on its path" $slack]
      break
    }
    if {$hold_floor_ps ne ""} {
      set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
    }
    replace_cell [get_cells $best] $best_fast
    set now [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$now < $slack} {
      replace_cell [get_cells $best] $best_master
      dict set refused $best 1
      puts [format "vt_swap: %s to %s undone, worst slack %.1f ps against %.1f" $best $best_fast $now $slack]
      continue
    }
    if {$hold_floor_ps ne ""} {
      set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
      if {$hold < $hold_floor_ps && $hold < $hold_before} {
        replace_cell [get_cells $best] $best_master
        dict set refused $best 1
        puts [format "vt_swap: %s to %s undone, worst hold slack %.1f ps against %.1f" $best $best_fast $hold \
          $hold_before]
        continue
      }
    }
    incr swaps
    puts [format "vt_swap: %s %s to %s (%.1f ps on the path), worst slack %.1f to %.1f ps" $best $best_master \
      $best_fast $best_delay $slack $now]
  }
  return $swaps
}
