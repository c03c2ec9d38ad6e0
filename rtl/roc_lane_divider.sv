module roc_lane_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [2:0]  start_channel,
  input  logic [14:0] previous,
  input  logic [15:0] current,

  output logic        done,
  output logic [2:0]  done_channel,
  output logic [5:0]  quotient
);

  // q = floor(64 * previous / (previous - current)) with previous >= 0 and current < 0,
  // so every remainder stays below the 16-bit divisor

  function automatic logic [16:0] divide_step(input logic [15:0] remainder, input logic [15:0] divisor);
    logic [16:0] doubled;
    logic [16:0] difference;
    doubled    = {remainder, 1'b0};
    difference = doubled - {1'b0, divisor};
    if (!difference[16]) begin
      return {1'b1, difference[15:0]};
    end
    return {1'b0, doubled[15:0]};
  endfunction

  // input register
  logic        in_valid;
  logic [2:0]  in_channel;
  logic [14:0] in_previous;
  logic [15:0] in_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_channel <= '0;
      in_previous  <= '0;
      in_current   <= '0;
    end else begin
      in_valid    <= start;
      in_channel  <= start_channel;
      in_previous <= previous;
      in_current  <= current;
    end
  end

  // divisor and first bit, which is set exactly when previous + current >= 0
  logic [15:0] divisor;
  logic [15:0] balance;
  logic        first_bit;

  assign divisor   = {1'b0, in_previous} - in_current;
  assign balance   = {1'b0, in_previous} + in_current;
  assign first_bit = ~balance[15];

  logic        s1_valid;
  logic [2:0]  s1_channel;
  logic [15:0] s1_divisor;
  logic [15:0] s1_remainder;
  logic [0:0]  s1_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid     <= 1'b0;
      s1_channel   <= '0;
      s1_divisor   <= '0;
      s1_remainder <= '0;
      s1_bits      <= '0;
    end else begin
      s1_valid     <= in_valid;
      s1_channel   <= in_channel;
      s1_divisor   <= divisor;
      s1_remainder <= first_bit ? balance : {in_previous, 1'b0};
      s1_bits      <= first_bit;
    end
  end

  // bits 2 and 3
  logic [16:0] s1_step_a;
  logic [16:0] s1_step_b;

  assign s1_step_a = divide_step(s1_remainder, s1_divisor);
  assign s1_step_b = divide_step(s1_step_a[15:0], s1_divisor);

  logic        s2_valid;
  logic [2:0]  s2_channel;
  logic [15:0] s2_divisor;
  logic [15:0] s2_remainder;
  logic [2:0]  s2_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid     <= 1'b0;
      s2_channel   <= '0;
      s2_divisor   <= '0;
      s2_remainder <= '0;
      s2_bits      <= '0;
    end else begin
      s2_valid     <= s1_valid;
      s2_channel   <= s1_channel;
      s2_divisor   <= s1_divisor;
      s2_remainder <= s1_step_b[15:0];
      s2_bits      <= {s1_bits, s1_step_a[16], s1_step_b[16]};
    end
  end

  // bits 4 and 5
  logic [16:0] s2_step_a;
  logic [16:0] s2_step_b;

  assign s2_step_a = divide_step(s2_remainder, s2_divisor);
  assign s2_step_b = divide_step(s2_step_a[15:0], s2_divisor);

  logic        s3_valid;
  logic [2:0]  s3_channel;
  logic [15:0] s3_divisor;
  logic [15:0] s3_remainder;
  logic [4:0]  s3_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid     <= 1'b0;
      s3_channel   <= '0;
      s3_divisor   <= '0;
      s3_remainder <= '0;
      s3_bits      <= '0;
    end else begin
      s3_valid     <= s2_valid;
      s3_channel   <= s2_channel;
      s3_divisor   <= s2_divisor;
      s3_remainder <= s2_step_b[15:0];
      s3_bits      <= {s2_bits, s2_step_a[16], s2_step_b[16]};
    end
  end

  // last bit, written straight into the candidate
  logic [16:0] s3_step;

  assign s3_step = divide_step(s3_remainder, s3_divisor);

  assign done         = s3_valid;
  assign done_channel = s3_channel;
  assign quotient     = {s3_bits, s3_step[16]};

endmodule
