# Flip-flops behind a clock gate become flip-flops on the free clock with the
# gate's enable. The gate's latch passes the enable of the rising edge, and every
# enable here comes from core registers, so both forms load in the same cycles.
set top [lindex $argv 0]
yosys memory_map
yosys opt_clean
yosys dffunmap
yosys rename -enumerate -pattern gated_cell_% t:\$dff t:\$dlatch t:\$and

proc select_names {selection} {
  yosys select -write gated_select.txt {*}$selection
  set file [open gated_select.txt]
  set names {}
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line ne ""} {
      lappend names [string range $line [expr {[string first / $line] + 1}] end]
    }
  }
  close $file
  return $names
}

# A gate behind another gate is taken first. Its flip-flops then load with its
# enable on the outer gate's clock, and once their enable has become a
# multiplexer the outer gate is taken like any other.
while {1} {
  set gates [select_names {t:$dlatch %co:+[Q] %co:+[A,B] t:$and %i}]
  if {[llength $gates] == 0} {
    break
  }
  set taken 0
  foreach gate $gates {
    set inner [select_names [list c:$gate %co:+\[Y\] %co:+\[A,B\] t:\$and %i c:$gate %d]]
    if {[llength $inner] > 0} {
      continue
    }
    set latch [select_names [list c:$gate %ci:+\[A,B\] %ci:+\[Q\] t:\$dlatch %i]]
    set enable [select_names [list c:$latch %ci:+\[D\] w:* %i]]
    set clock [select_names [list c:$gate %ci:+\[A,B\] w:* %i c:$latch %co:+\[Q\] w:* %i %d]]
    set flops [select_names [list c:$gate %co:+\[Y\] %co:+\[CLK\] t:\$dff %i]]
    yosys log "clock gate $gate (latch $latch): [llength $flops] flip-flops, enable $enable, clock $clock"
    foreach flop $flops {
      yosys chtype -set \$dffe $top/$flop
      yosys setparam -set EN_POLARITY 1 $top/$flop
      yosys connect -port $flop EN $enable
      yosys connect -port $flop CLK $clock
    }
    yosys delete $top/$gate $top/$latch
    incr taken
  }
  if {$taken == 0} {
    error "clock gates feed each other in a loop"
  }
  yosys dffunmap -ce-only
  yosys opt_clean
}

yosys opt_clean
yosys select -assert-none t:\$dlatch
