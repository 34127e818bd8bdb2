# Flip-flops behind a clock gate become flip-flops on the free clock with the
# gate's enable. The gate's latch passes the enable of the rising edge, and every
# enable here comes from core registers, so both forms load in the same cycles.
# A gate behind another gate (on win_clk) loads only when both enables are high,
# so its own AND cell is rewired to form that product, and its flip-flops move to
# the first gate's clock.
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

# GATES
set gates [select_names {t:$dlatch %co:+[Q] %co:+[A,B] t:$and %i}]
foreach gate $gates {
  set latch($gate) [select_names [list c:$gate %ci:+\[A,B\] %ci:+\[Q\] t:\$dlatch %i]]
  set enable($gate) [lindex [select_names [list c:$latch($gate) %ci:+\[D\] w:* %i]] 0]
  set clock($gate) [lindex [select_names [list c:$gate %ci:+\[A,B\] w:* %i c:$latch($gate) %co:+\[Q\] w:* %i %d]] 0]
  set flops($gate) [select_names [list c:$gate %co:+\[Y\] %co:+\[CLK\] t:\$dff %i]]
}

# GATES BEHIND GATES
foreach gate $gates {
  set parent [select_names [list w:$clock($gate) %ci:+\[Y\] t:\$and %i]]
  if {[lsearch -exact $gates $parent] < 0} {
    continue
  }
  if {[llength [select_names [list w:$clock($parent) %ci:+\[Y\] t:\$and %i]]] != 0} {
    error "clock gate $gate is more than two gates from the free clock"
  }
  set product ${gate}_enable
  yosys add -wire $product 1 $top
  yosys connect -port $gate A $enable($parent)
  yosys connect -port $gate B $enable($gate)
  yosys connect -port $gate Y $product
  yosys log "clock gate $gate is behind $parent"
  set enable($gate) $product
  set clock($gate) $clock($parent)
}

foreach gate $gates {
  yosys log "clock gate $gate (latch $latch($gate)): [llength $flops($gate)] flip-flops, enable $enable($gate), clock $clock($gate)"
  foreach flop $flops($gate) {
    yosys chtype -set \$dffe $top/$flop
    yosys setparam -set EN_POLARITY 1 $top/$flop
    yosys connect -port $flop EN $enable($gate)
    yosys connect -port $flop CLK $clock($gate)
  }
}

yosys opt_clean
yosys select -assert-none t:\$dlatch
