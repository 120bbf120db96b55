module divider_check #(
  parameter int NUMERATOR_W = 32,
  parameter int DENOMINATOR_W = 16,
  parameter int QUOTIENT_W = 16,
  parameter int STEP_BITS = 1,
  parameter int COUNT = 20000
) (
  input logic clk,
  output logic done,
  output int errors
);

  localparam int LATENCY = (QUOTIENT_W + STEP_BITS - 1) / STEP_BITS + 1;

  logic [NUMERATOR_W-1:0] numerator;
  logic [DENOMINATOR_W-1:0] denominator;
  logic [QUOTIENT_W-1:0] quotient;
  logic overflow;

  eme_divider #(
    .NUMERATOR_W(NUMERATOR_W),
    .DENOMINATOR_W(DENOMINATOR_W),
    .QUOTIENT_W(QUOTIENT_W),
    .STEP_BITS(STEP_BITS)
  ) divider (
    .clk(clk),
    .numerator(numerator),
    .denominator(denominator),
    .quotient(quotient),
    .overflow(overflow)
  );

  logic [255:0] sent_numerator [$];
  logic [255:0] sent_denominator [$];
  logic [255:0] next_numerator;
  logic [255:0] next_denominator;

  function automatic logic [255:0] random_wide(int width);
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    value = value & ((256'd1 << width) - 1);
    if ($urandom_range(0, 1) == 1) begin
      value = value >> $urandom_range(0, width - 1);
    end
    return value;
  endfunction

  function automatic void pick(output logic [255:0] n, output logic [255:0] d);
    logic [255:0] n_max;
    logic [255:0] d_max;
    n_max = (256'd1 << NUMERATOR_W) - 1;
    d_max = (256'd1 << DENOMINATOR_W) - 1;
    d = random_wide(DENOMINATOR_W);
    case ($urandom_range(0, 9))
      0: d = 1;
      1: d = d_max;
      2: d = 256'd1 << $urandom_range(0, DENOMINATOR_W - 1);
      default: ;
    endcase
    if (d == 0) begin
      d = 1;
    end
    n = random_wide(NUMERATOR_W);
    case ($urandom_range(0, 11))
      0: n = 0;
      1: n = n_max;
      2: n = (d << QUOTIENT_W) - 1;
      3: n = d << QUOTIENT_W;
      4: n = (d << QUOTIENT_W) - d;
      5: n = d * random_wide(QUOTIENT_W);
      6: n = d * random_wide(QUOTIENT_W) + d - 1;
      default: ;
    endcase
    n = n & n_max;
  endfunction

  int checked;

  initial begin
    errors = 0;
    done = 0;
    checked = 0;
    numerator = '0;
    denominator = 1;
  end

  always @(negedge clk) begin
    pick(next_numerator, next_denominator);
    numerator = next_numerator[NUMERATOR_W-1:0];
    denominator = next_denominator[DENOMINATOR_W-1:0];
  end

  // the inputs captured at edge e give the outputs after edge e + LATENCY - 1
  always @(posedge clk) begin
    sent_numerator.push_back(256'(numerator));
    sent_denominator.push_back(256'(denominator));
    if (sent_numerator.size() == LATENCY) begin
      logic [255:0] n;
      logic [255:0] d;
      logic [255:0] q;
      logic o;
      n = sent_numerator.pop_front();
      d = sent_denominator.pop_front();
      #1;
      o = n >= (d << QUOTIENT_W);
      q = n / d;
      if (!done && (overflow !== o || (!o && quotient !== q[QUOTIENT_W-1:0]))) begin
        errors = errors + 1;
        if (errors <= 5) begin
          $display("divider %0d/%0d/%0d: %0d / %0d gave q=%0d o=%0b, expected q=%0d o=%0b",
                   NUMERATOR_W, DENOMINATOR_W, QUOTIENT_W, n, d, quotient, overflow, q, o);
        end
      end
      checked = checked + 1;
      if (checked == COUNT) begin
        done = 1;
      end
    end
  end

endmodule
