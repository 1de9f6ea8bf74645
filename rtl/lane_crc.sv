// Slot CRC-16

module lane_crc
  import agg_pkg::*;
(
  input  logic        clk,
  input  logic        hold,
  input  logic [31:0] word,
  input  logic        word_header,
  input  logic        word_payload,
  output logic        crc_match
);

  logic [15:0] crc;

  // Restart at the header, then cover every payload word
  always_ff @(posedge clk) begin
    if (hold) begin
      crc <= CRC_INIT;
    end else if (word_header) begin
      crc <= crc_step(CRC_INIT, word);
    end else if (word_payload) begin
      crc <= crc_step(crc, word);
    end
  end

  // Compare with the trailer
  assign crc_match = crc == word[15:0];

endmodule
