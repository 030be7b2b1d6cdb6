// Relay framer with its mod_tx_en symbol register brought out for the tail proofs.
module framer_probe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_rst_n,
  output logic        mod_clk,
  output logic [7:0]  mod_sym,
  output logic        mod_valid,
  output logic        mod_tx_en,
  output logic        tx_on,
  input  logic        tx_enable,
  input  logic [2:0]  tx_code_sel,
  input  logic [1:0]  tx_queue_sel,
  input  logic        tx_data_off,
  input  logic [6:0]  amplitude,
  input  logic        code_ack,
  input  logic [63:0] code_word,
  input  logic [11:0] queue_level,
  input  logic [10:0] queue_head,
  input  logic        byte_ack,
  input  logic [7:0]  byte_data
);

  rly_framer u_framer (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_rst_n    (clk_rst_n),
    .board_rst_n  (clk_rst_n),
    .test_mode    (1'b0),
    .mod_clk      (mod_clk),
    .mod_sym      (mod_sym),
    .mod_valid    (mod_valid),
    .mod_tx_en    (mod_tx_en),
    .tx_epoch     (),
    .tx_enable    (tx_enable),
    .tx_code_sel  (tx_code_sel),
    .tx_queue_sel (tx_queue_sel),
    .tx_data_off  (tx_data_off),
    .amplitude    (amplitude),
    .code_req     (),
    .code_addr    (),
    .code_ack     (code_ack),
    .code_word    (code_word),
    .queue        (),
    .queue_level  (queue_level),
    .queue_head   (queue_head),
    .byte_req     (),
    .byte_addr    (),
    .byte_ack     (byte_ack),
    .byte_data    (byte_data),
    .frame_done   (),
    .frame_length ()
  );

  assign tx_on = u_framer.mod_tx_en_q;

endmodule
