// Delay lines, coefficient memory and the complex-by-real polyphase MAC.
module chan_mac #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  lane,            // lane of the block in progress
  input  logic [2:0]  slot,            // its slot in the lane's delay line
  input  logic [2:0]  history,         // blocks since the sweep started, held at 7
  input  logic        sample_pop,      // sample_data is a new sample of the block
  input  logic [4:0]  sample_index,
  input  logic [31:0] sample_data,     // {I16, Q16}
  input  logic        tap_read,
  input  logic [2:0]  tap,
  input  logic [4:0]  branch,
  input  logic        coef_write,      // takes the coefficient port this cycle
  input  logic [7:0]  coef_address,
  input  logic [17:0] coef_data,
  output logic        branch_valid,
  output logic [4:0]  branch_index,
  output logic [35:0] branch_data      // v[p] as {I18, Q18}
);

  localparam int LINES = (LANES + 1) / 2;

  // SAMPLE WRITE REGISTER
  logic        write_valid;
  logic [4:0]  write_index;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= sample_pop;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= sample_index;
    write_data <= sample_data;
  end

  // DELAY LINES
  // Lane l keeps eight blocks in line l / 2, in the half given by l[0].
  logic [2:0]  read_slot;
  logic [8:0]  line_address;
  logic [31:0] line_data [LINES];

  assign read_slot = slot - tap;
  assign line_address = write_valid ? {lane[0], slot, write_index} : {lane[0], read_slot, branch};

  for (genvar line = 0; line < LINES; line++) begin : g_line
    logic line_selected;

    assign line_selected = lane[2:1] == 2'(line);

    sram_512x32 u_line (
      .clk        (clk),
      .enable     (line_selected && (write_valid || tap_read)),
      .write      (write_valid),
      .address    (line_address),
      .write_data (write_data),
      .read_data  (line_data[line])
    );
  end

  // COEFFICIENTS
  logic [31:0] coef_read;
  logic [13:0] coef_high_unused;
  logic [31:0] coef_port1_unused;

  sram_256x32 #(
    .READ_PORT1 (1'b0)
  ) u_coef (
    .clk         (clk),
    .enable0     (coef_write || tap_read),
    .write0      (coef_write),
    .address0    (coef_write ? coef_address : {tap, branch}),
    .write_data0 ({14'd0, coef_data}),
    .read_data0  (coef_read),
    .enable1     (1'b0),
    .address1    (8'd0),
    .read_data1  (coef_port1_unused)
  );

  assign coef_high_unused = coef_read[31:18];

  // READ PIPELINE FLAGS
  logic       valid_1;
  logic       valid_2;
  logic       zero_1;
  logic       zero_2;
  logic       first_1;
  logic       first_2;
  logic       last_1;
  logic       last_2;
  logic [4:0] branch_1;
  logic [4:0] branch_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= tap_read;
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    zero_1 <= tap > history;
    first_1 <= tap == 3'd0;
    last_1 <= tap == 3'd7;
    branch_1 <= branch;
    zero_2 <= zero_1;
    first_2 <= first_1;
    last_2 <= last_1;
    branch_2 <= branch_1;
  end

  // OPERANDS
  // Taps older than the sweep read as zero.
  logic [31:0]        line_read;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [17:0] coefficient;
  logic               valid_3;
  logic               first_3;
  logic               last_3;
  logic [4:0]         branch_3;

  always_comb begin
    line_read = line_data[0];
    for (int line = 1; line < LINES; line++) begin
      if (lane[2:1] == 2'(line)) begin
        line_read = line_data[line];
      end
    end
  end

  always_ff @(posedge clk) begin
    {sample_real, sample_imag} <= zero_2 ? 32'd0 : line_read;
    coefficient <= coef_read[17:0];
    first_3 <= first_2;
    last_3 <= last_2;
    branch_3 <= branch_2;
  end

  // PRODUCTS
  logic signed [33:0] product_real;
  logic signed [33:0] product_imag;
  logic               valid_4;
  logic               first_4;
  logic               last_4;
  logic [4:0]         branch_4;

  always_ff @(posedge clk) begin
    product_real <= sample_real * coefficient;
    product_imag <= sample_imag * coefficient;
    first_4 <= first_3;
    last_4 <= last_3;
    branch_4 <= branch_3;
  end

  // ACCUMULATORS
  logic signed [36:0] accumulator_real;
  logic signed [36:0] accumulator_imag;
  logic               valid_5;
  logic [4:0]         branch_5;

  always_ff @(posedge clk) begin
    if (valid_4) begin
      accumulator_real <= (first_4 ? 37'sd0 : accumulator_real) + 37'(product_real);
      accumulator_imag <= (first_4 ? 37'sd0 : accumulator_imag) + 37'(product_imag);
    end
    branch_5 <= branch_4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4 && last_4;
    end
  end

  // BRANCH OUTPUT
  logic signed [36:0] rounded_real;
  logic signed [36:0] rounded_imag;
  logic signed [17:0] branch_real;
  logic signed [17:0] branch_imag;

  assign rounded_real = (accumulator_real + 37'sd32768) >>> 16;
  assign rounded_imag = (accumulator_imag + 37'sd32768) >>> 16;

  always_comb begin
    if (rounded_real > 37'sd131071) begin
      branch_real = 18'sh1FFFF;
    end else if (rounded_real < -37'sd131072) begin
      branch_real = 18'sh20000;
    end else begin
      branch_real = rounded_real[17:0];
    end
    if (rounded_imag > 37'sd131071) begin
      branch_imag = 18'sh1FFFF;
    end else if (rounded_imag < -37'sd131072) begin
      branch_imag = 18'sh20000;
    end else begin
      branch_imag = rounded_imag[17:0];
    end
  end

  assign branch_valid = valid_5;
  assign branch_index = branch_5;
  assign branch_data = {branch_real, branch_imag};

endmodule
