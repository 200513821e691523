// Kit clock gate models for the scan shift simulation
// Liberty describes these cells by a state table, which read_liberty does not import.

module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  sky130_fd_sc_hd__sdlclkp_1 gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  sky130_fd_sc_hd__sdlclkp_1 gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_1 (input CLK, input GATE, output GCLK);
  sky130_fd_sc_hd__sdlclkp_1 gate (.CLK(CLK), .GATE(GATE), .SCE(1'b0), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input CLK, input GATE, output GCLK);
  sky130_fd_sc_hd__sdlclkp_1 gate (.CLK(CLK), .GATE(GATE), .SCE(1'b0), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input CLK, input GATE, output GCLK);
  sky130_fd_sc_hd__sdlclkp_1 gate (.CLK(CLK), .GATE(GATE), .SCE(1'b0), .GCLK(GCLK));
endmodule
