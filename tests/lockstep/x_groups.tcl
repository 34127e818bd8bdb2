lassign $argv groups_file lanes output_file
if {$lanes ni {2 4} || $output_file eq ""} {
  puts stderr "usage: x_groups.tcl GROUPS 2|4 OUTPUT"
  exit 1
}

set bench lockstep_x_top.u_bench
set design $bench.u_lockstep.u_current
set strobe $bench.u_lockstep.sample_strobe

# A name written with a leading dot lies in the group's scope
proc scoped {text scope} {
  regsub -all {(^|[^A-Za-z0-9_\]\)'.])\.([A-Za-z_])} $text "\\1$scope.\\2" result
  return $result
}

# name[A:B] stands for the elements A to B, where B may use LANES
proc elements {name lanes} {
  if {![regexp {^(.*)\[([0-9]+):([A-Z0-9+-]+)\]$} $name -> base first last]} {
    return [list $name]
  }
  set last [expr [string map [list LANES $lanes] $last]]
  set result {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend result "$base\[$i\]"
  }
  return $result
}

set input [open $groups_file]
set groups {}
set number 0
while {[gets $input line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[catch {llength $line} count] || $count < 7} {
    puts stderr "$groups_file:$number: unreadable group"
    exit 1
  }
  lassign $line kind name sizes scope gate release
  set rest [lrange $line 6 end]
  if {$kind ni {x hold} || ($kind eq "hold" && [llength $rest] != 2)} {
    puts stderr "$groups_file:$number: unknown kind or wrong number of fields"
    exit 1
  }
  if {$lanes ni [split $sizes ,]} continue
  lappend groups [list $kind $name $scope $gate $release $rest]
}
close $input
if {[llength $groups] == 0} {
  puts stderr "$groups_file: no group for SAMPLES_PER_CYCLE $lanes"
  exit 1
}

set out [open $output_file w]
puts $out "`timescale 1ns/1ps\n"
puts $out "module lockstep_x_top;\n"
puts $out "  lockstep_x_tb #(\n    .SAMPLES_PER_CYCLE ($lanes)\n  ) u_bench ();\n"
puts $out "endmodule\n"
puts $out "module lockstep_x_groups;\n"
puts $out "  localparam real INJECT_DELAY_NS = 0.1;\n"

set reports {}
set index 0
foreach group $groups {
  lassign $group kind name scope gate release rest
  set path $design.$scope
  set g $index
  set enable "$path.$gate.enable | $path.$gate.test_enable"
  set load [scoped $release $path]
  puts $out "  // [string toupper $name]"
  puts $out "  logic enable_$g;"
  puts $out "  logic load_$g;"
  puts $out "  int closed_$g = 0;"
  puts $out "  int gate_closed_$g = 0;"
  puts $out "  int open_injections_$g = 0;\n"
  puts $out "  always @(posedge $path.$gate.clk) begin"
  puts $out "    #(INJECT_DELAY_NS);"
  puts $out "    if ($path.$gate.gated_clk !== 1'b1) gate_closed_$g++;"
  puts $out "  end\n"
  if {$kind eq "x"} {
    set registers {}
    foreach register $rest {
      lappend registers {*}[elements $register $lanes]
    }
    set size [llength $registers]
    puts $out "  int unknown_enable_$g = 0;"
    puts $out "  int hits_$g \[$size\] = '{default: 0};\n"
    puts $out "  always @(posedge $strobe) begin"
    puts $out "    enable_$g = $enable;"
    puts $out "    load_$g = $load;"
    puts $out "  end\n"
    puts $out "  always @(posedge $path.$gate.clk) begin"
    puts $out "    if (enable_$g !== 1'b1 && load_$g === 1'b1) begin"
    puts $out "      closed_$g++;"
    puts $out "      if (enable_$g !== 1'b0) unknown_enable_$g++;"
    puts $out "      #(INJECT_DELAY_NS);"
    puts $out "      if ($path.$gate.gated_clk === 1'b1) open_injections_$g++;"
    foreach register $registers {
      puts $out "      force $path.$register = 'x;"
      puts $out "      release $path.$register;"
    }
    puts $out "      #(INJECT_DELAY_NS);"
    set k 0
    foreach register $registers {
      puts $out "      if (\$isunknown($path.$register)) hits_$g\[$k\]++;"
      incr k
    }
    puts $out "    end"
    puts $out "  end\n"
    lappend reports "    \$display(\"lockstep-x inject %s: %0d closed edges, %0d with an unknown enable, gate closed on %0d edges\", \"$name\", closed_$g, unknown_enable_$g, gate_closed_$g);"
    lappend reports "    if (gate_closed_$g > 0 && closed_$g == 0) \$display(\"LOCKSTEP FAIL group %s: gate closed on %0d edges but nothing injected\", \"$name\", gate_closed_$g);"
    lappend reports "    if (open_injections_$g > 0) \$display(\"LOCKSTEP FAIL group %s: %0d injections on edges where the gate was open\", \"$name\", open_injections_$g);"
    set k 0
    foreach register $registers {
      lappend reports "    if (closed_$g > 0 && hits_$g\[$k\] == 0) \$display(\"LOCKSTEP FAIL group %s: %0d closed edges but %s never became unknown\", \"$name\", closed_$g, \"$register\");"
      incr k
    }
  } else {
    lassign $rest register value
    puts $out "  logic \[255:0\] held_$g;"
    puts $out "  logic \[255:0\] value_$g;"
    puts $out "  int mismatched_$g = 0;\n"
    puts $out "  always @(posedge $strobe) begin"
    puts $out "    enable_$g = $enable;"
    puts $out "    load_$g = $load;"
    puts $out "    held_$g = 256'([scoped $register $path]);"
    puts $out "    value_$g = 256'([scoped $value $path]);"
    puts $out "  end\n"
    puts $out "  always @(posedge $path.$gate.clk) begin"
    puts $out "    if (enable_$g === 1'b0 && load_$g === 1'b1) begin"
    puts $out "      closed_$g++;"
    puts $out "      if (held_$g !== value_$g) begin"
    puts $out "        mismatched_$g++;"
    puts $out "        if (mismatched_$g <= 5) \$display(\"LOCKSTEP FAIL cycle %0d group %s holds 'h%0h where release 1.2 loads 'h%0h\","
    puts $out "                                        $bench.cycle - 1, \"$name\", held_$g, value_$g);"
    puts $out "      end"
    puts $out "    end"
    puts $out "  end\n"
    lappend reports "    \$display(\"lockstep-x hold %s: %0d closed edges, %0d differ from the release 1.2 load, gate closed on %0d edges\", \"$name\", closed_$g, mismatched_$g, gate_closed_$g);"
    lappend reports "    if (gate_closed_$g > 0 && closed_$g == 0) \$display(\"LOCKSTEP FAIL group %s: gate closed on %0d edges but nothing checked\", \"$name\", gate_closed_$g);"
  }
  incr index
}

puts $out "  final begin"
foreach line $reports {
  puts $out $line
}
puts $out "    \$display(\"lockstep-x groups reported: $index\");"
puts $out "  end\n"
puts $out "endmodule"
close $out
