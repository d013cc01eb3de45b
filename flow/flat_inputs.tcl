source [file dirname [info script]]/../scripts/flat_load.tcl

# The engine's timing views carry no on-chip variation and lump each input's load, so the quad's own analysis
# reads hold at the engines' inputs better than flat timing does. This run gives the quad's ECO rounds the flat
# slack of every engine input that flat timing holds within FLOW_FLAT_BOUND of hold slack.
set bound $::env(FLOW_FLAT_BOUND)

# engine input crossed by a path
# The crossing is the first point inside a copy whose previous point lies outside it, so a path launched inside
# a copy has none until it leaves. Its net inside the copy is the port's net, which carries the port's name.
proc crossing_pin {path} {
  set outside ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {^(u_engine[0-3])/} $name -> copy]} {
      if {$outside ne "" && $outside ne $copy} {
        set net [get_full_name [get_nets -of_objects [get_property $point pin]]]
        set port [get_pins -quiet $net]
        if {$port eq "" || [get_property $port direction] ne "input"} {
          result 0 "cannot run: path into $copy at $name crosses no input pin ($net)"
        }
        return $net
      }
      set outside $copy
    } else {
      set outside none
    }
  }
  return ""
}

# hold by corner
set hold [dict create]
foreach corner $corners {
  set paths [find_timing_paths -path_delay min -scenes $corner -slack_max $bound -group_path_count 1000000 -endpoint_path_count 1]
  puts "flat inputs: $corner, [llength $paths] hold endpoints within $bound ps"
  foreach path $paths {
    set pin [crossing_pin $path]
    if {$pin eq ""} continue
    set slack [get_property $path slack]
    if {![dict exists $hold $pin $corner] || $slack < [dict get $hold $pin $corner]} {
      dict set hold $pin $corner $slack
    }
  }
}

# setup at the slow corner, and the table
set table [open $::env(FLOW_FLAT_TABLE).tmp w]
puts $table "pin\t[join [lmap corner $corners {string cat hold_ $corner}] \t]\tsetup_ss"
foreach pin [lsort -dictionary [dict keys $hold]] {
  set path [lindex [find_timing_paths -path_delay max -scenes ss -through [get_pins $pin] -group_path_count 1] 0]
  if {$path eq ""} { result 0 "cannot run: no setup path through $pin" }
  set row [list $pin]
  foreach corner $corners {
    lappend row [expr {[dict exists $hold $pin $corner] ? [format %.2f [dict get $hold $pin $corner]] : "-"}]
  }
  lappend row [format %.2f [get_property $path slack]]
  puts $table [join $row \t]
}
close $table
file rename -force $::env(FLOW_FLAT_TABLE).tmp $::env(FLOW_FLAT_TABLE)
result 1 "[dict size $hold] engine inputs within $bound ps of hold slack"
