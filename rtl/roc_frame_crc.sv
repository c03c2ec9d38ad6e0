module roc_frame_crc #(
  parameter int WIDTH = 48
) (
  input  logic [15:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [15:0]      crc_out
);

  // crc-16 0x1021, most significant bit first, unrolled over the record
  always_comb begin
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc      = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    crc_out = crc;
  end

endmodule
