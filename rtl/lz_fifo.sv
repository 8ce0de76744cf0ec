module lz_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       flush,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+2)-1:0] level
);

  localparam int AW = $clog2(DEPTH);

  (* ram_style = "distributed" *)
  logic [WIDTH-1:0] mem [DEPTH];
  logic [AW-1:0]    wr_ptr, rd_ptr;
  logic [AW:0]      stored, stored_up, stored_down;
  logic             empty;

  // every entry passes the array, so push and pop never meet in one path
  logic load, from_mem, mem_write;
  assign load        = !head_valid || pop;
  assign from_mem    = load && !empty;
  assign mem_write   = push;
  assign stored_up   = stored + 1'b1;
  assign stored_down = stored - 1'b1;

  always_ff @(posedge clk) begin
    if (mem_write) mem[wr_ptr] <= push_data;
    if (from_mem) head_data <= mem[rd_ptr];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      stored     <= '0;
      empty      <= 1'b1;
      head_valid <= 1'b0;
      level      <= '0;
    end else if (flush) begin
      wr_ptr     <= '0;
      rd_ptr     <= '0;
      stored     <= '0;
      empty      <= 1'b1;
      head_valid <= 1'b0;
      level      <= '0;
    end else begin
      if (mem_write) wr_ptr <= wr_ptr + 1'b1;
      if (from_mem) rd_ptr <= rd_ptr + 1'b1;
      if (mem_write && !from_mem) begin
        stored <= stored_up;
        empty  <= 1'b0;
      end else if (from_mem && !mem_write) begin
        stored <= stored_down;
        empty  <= stored == 1;
      end
      if (load) head_valid <= from_mem;
      // array and head together, counted in a register so that no adder sits behind the level
      if (push && !(pop && head_valid)) level <= level + 1'b1;
      else if (!push && pop && head_valid) level <= level - 1'b1;
    end
  end

endmodule
