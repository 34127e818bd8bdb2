// State shared by the capture bench and its cell models.
`timescale 1ns/1ps

package capture_state;
  import capture_design::*;

  logic [FLOPS-1:0] load_state;   // flop values to deposit, by flop index
  logic [FLOPS-1:0] unload_state; // flop values read out after capture
  event load;
  event unload;

  int   fault_gate = -1;          // clock gate whose GATE pin is stuck, -1 for none
  logic stuck_value = 1'b0;

  // Flop and gate inputs must hold still from the rising edge of the capture
  // clock to the end of its falling edge. A change there is counted as a race.
  bit   clock_window = 1'b0;
  int   races = 0;
endpackage
