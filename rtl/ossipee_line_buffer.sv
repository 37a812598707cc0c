// =============================================================================
// ossipee_line_buffer.sv    Four-line raw store, slot schedule and row select
// =============================================================================

module ossipee_line_buffer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             stall,

  input  logic             beat_valid,
  input  logic [23:0]      beat_pixels,
  input  logic [9:0]       beat_index,
  input  logic             beat_last,
  input  logic             beat_near_end,
  input  logic             beat_flush,
  input  logic             beat_second,
  input  logic [11:0]      beat_line,

  output logic [4:0][23:0] row_pair,
  output logic [4:0][23:0] row_previous
);

  // ---------------------------------------------------------------------------
  // Slot schedule
  // ---------------------------------------------------------------------------
  // Every step of an even beat reads the next word of all RAMs the line uses,
  // and every step of an odd beat writes the word just assembled. A line with
  // an odd beat count would give its RAM one operation more than it has
  // cycles, so its last pair goes to a tail register instead of the RAM.
  logic       step;
  logic       odd;
  logic       read_step;
  logic       write_step;
  logic       capture_step;
  logic       assembly_step;
  logic       tail_step;
  logic       map_step;
  logic [1:0] target;

  assign step          = beat_valid & ~stall;
  assign odd           = beat_index[0];
  assign read_step     = step & ~odd & ~beat_last;
  assign write_step    = step & odd & ~beat_flush;
  assign capture_step  = step & odd;
  assign assembly_step = step & ~odd;
  assign tail_step     = step & ~odd & beat_last & ~beat_flush;
  assign map_step      = step & (beat_index == 10'd0);
  assign target        = beat_line[1:0];

  // ---------------------------------------------------------------------------
  // Read masks
  // ---------------------------------------------------------------------------
  // An input line L takes rows L-4 to L-1 from the RAMs, reflected at the top
  // of the frame. The first flush line of an n-line frame uses the rows of
  // input line n, the second one every RAM but n mod 4.
  logic       line_one;
  logic       line_two;
  logic       line_three;
  logic       line_four_up;
  logic [3:0] input_mask;
  logic [3:0] input_next_mask;
  logic [3:0] second_mask;
  logic [3:0] current_mask;
  logic [3:0] next_mask;
  logic [3:0] read_mask;

  assign line_one     = (beat_line == 12'd1);
  assign line_two     = (beat_line == 12'd2);
  assign line_three   = (beat_line == 12'd3);
  assign line_four_up = |beat_line[11:2];

  assign input_mask      = line_four_up ? 4'b1111 : line_three ? 4'b0111 : line_two ? 4'b0011 : 4'b0000;
  assign input_next_mask = (line_four_up | line_three) ? 4'b1111 : line_two ? 4'b0111 : line_one ? 4'b0011 : 4'b0000;
  assign second_mask     = ~(4'b0001 << target);

  assign current_mask = (beat_flush & beat_second) ? second_mask : input_mask;
  assign next_mask    = ~beat_flush ? input_next_mask : ~beat_second ? second_mask : 4'b0000;
  assign read_mask    = beat_near_end ? next_mask : current_mask;

  // ---------------------------------------------------------------------------
  // RAM ports
  // ---------------------------------------------------------------------------
  logic [8:0]       read_address;
  logic [8:0]       address;
  logic [47:0]      write_data;
  logic [23:0]      assembly;
  logic [3:0]       select;
  logic [3:0]       write;
  logic [3:0]       ram_clk;
  logic [3:0][47:0] read_data;

  // Near the end of a line the read fetches word 0 for the next line
  assign read_address = beat_near_end ? 9'd0 : beat_index[9:1] + 9'd1;
  assign address      = odd ? beat_index[9:1] : read_address;
  assign write_data   = {beat_pixels, assembly};

  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    assign write[ram]  = write_step & (target == 2'(ram));
    assign select[ram] = (read_step & read_mask[ram]) | write[ram];

    ossipee_clock_gate u_ram_gate (
      .clk         (clk),
      .enable      (select[ram] | rst),
      .test_enable (scan_en),
      .gated_clk   (ram_clk[ram])
    );

    ossipee_line_ram u_line_ram (
      .ram_clk    (ram_clk[ram]),
      .select     (select[ram]),
      .write      (write[ram]),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[ram])
    );
  end

  // ---------------------------------------------------------------------------
  // Read capture, assembly and tail registers
  // ---------------------------------------------------------------------------
  logic             capture_clk;
  logic             assembly_clk;
  logic             tail_clk;
  logic [3:0][47:0] capture;
  logic [3:0][23:0] tail;

  ossipee_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_step | rst),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  ossipee_clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (assembly_step | rst),
    .test_enable (scan_en),
    .gated_clk   (assembly_clk)
  );

  ossipee_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_step | rst),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  // No logic in front of the capture flops: the RAM leaves 1.2 ns of the cycle
  always_ff @(posedge capture_clk) begin
    capture <= read_data;
  end

  always_ff @(posedge assembly_clk) begin
    assembly <= beat_pixels;
  end

  always_ff @(posedge tail_clk) begin
    for (int ram = 0; ram < 4; ram++) begin
      if (target == 2'(ram)) begin
        tail[ram] <= beat_pixels;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row select
  // ---------------------------------------------------------------------------
  // One-hot source per window row (rows y-2 to y+2): bit 4 is the incoming
  // line, bits 3 to 0 the RAMs
  localparam logic [4:0] INCOMING = 5'b10000;

  function automatic logic [4:0] ram_source(input logic [1:0] line);
    return {1'b0, 4'b0001 << line};
  endfunction

  logic            map_clk;
  logic [4:0][4:0] row_source;
  logic [4:0][4:0] map_input;
  logic [4:0][4:0] map_first;
  logic [4:0][4:0] map_second;
  logic [4:0][4:0] map_next;
  logic            line_three_up;

  assign line_three_up = line_three | line_four_up;

  assign map_input[4] = INCOMING;
  assign map_input[3] = ram_source(target - 2'd1);
  assign map_input[2] = ram_source(target - 2'd2);
  assign map_input[1] = line_three_up ? ram_source(target - 2'd3) : ram_source(2'd1);
  assign map_input[0] = line_four_up ? ram_source(target) : line_two ? INCOMING : ram_source(2'd1);

  assign map_first[4] = ram_source(target - 2'd2);
  assign map_first[3] = ram_source(target - 2'd1);
  assign map_first[2] = ram_source(target - 2'd2);
  assign map_first[1] = ram_source(target - 2'd3);
  assign map_first[0] = line_four_up ? ram_source(target) : ram_source(2'd1);

  assign map_second[4] = ram_source(target - 2'd3);
  assign map_second[3] = ram_source(target - 2'd2);
  assign map_second[2] = ram_source(target - 2'd1);
  assign map_second[1] = ram_source(target - 2'd2);
  assign map_second[0] = ram_source(target - 2'd3);

  assign map_next = ~beat_flush ? map_input : ~beat_second ? map_first : map_second;

  ossipee_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_step | rst),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (rst) begin
      row_source <= {5{INCOMING}};
    end else begin
      row_source <= map_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Rows to the window
  // ---------------------------------------------------------------------------
  logic             tail_select;
  logic [3:0][23:0] ram_pair;

  // The last beat of an odd-length line is even and comes from the tails
  assign tail_select = beat_last & ~odd;

  for (genvar ram = 0; ram < 4; ram++) begin : g_ram_pair
    assign ram_pair[ram] = tail_select ? tail[ram] : odd ? capture[ram][47:24] : capture[ram][23:0];
  end

  always_comb begin
    for (int row = 0; row < 5; row++) begin
      row_pair[row]     = {24{row_source[row][4]}} & beat_pixels;
      row_previous[row] = {24{row_source[row][4]}} & assembly;
      for (int ram = 0; ram < 4; ram++) begin
        row_pair[row]     = row_pair[row] | ({24{row_source[row][ram]}} & ram_pair[ram]);
        row_previous[row] = row_previous[row] | ({24{row_source[row][ram]}} & capture[ram][23:0]);
      end
    end
  end

endmodule
