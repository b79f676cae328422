module hogfish_cmr (clk,
    pkt_valid,
    pkt_hit_index,
    color_value);
 input clk;
 input pkt_valid;
 input [1:0] pkt_hit_index;
 output [1:0] color_value;

 wire _00001_;

 BUFx2_ASAP7_75t_R port_buffer1 (.A(pkt_valid),
    .Y(_00001_));
endmodule
