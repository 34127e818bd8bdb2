s/localparam int ENTRY_WIDTH = IN_WIDTH + 6;/localparam int ENTRY_WIDTH = IN_WIDTH + 5;/
