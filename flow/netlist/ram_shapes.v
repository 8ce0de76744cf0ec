module ram_shapes (
  input             write_clock,
  input             read_clock,
  input             reset,

  input      [8:0]  fifo_write_address,
  input             fifo_write_enable,
  input      [35:0] fifo_write_data,
  input      [8:0]  fifo_read_address,
  input             fifo_read_enable,
  output reg [35:0] fifo_read_data,

  input      [9:0]  window_read_address,
  input      [9:0]  window_write_address,
  input             window_write_enable,
  input      [71:0] window_write_data,
  output reg [71:0] window_read_data,

  input      [11:0] narrow_write_address,
  input             narrow_write_enable,
  input      [3:0]  narrow_write_data,
  input      [11:0] narrow_read_address,
  output reg [3:0]  narrow_read_data,

  input      [10:0] buffer_write_address,
  input             buffer_write_enable,
  input      [8:0]  buffer_write_data,
  input      [10:0] buffer_read_address,
  input             buffer_read_enable,
  output     [8:0]  buffer_read_data
);

  // two clocks, 36 bits, read register with an asynchronous reset
  reg [35:0] fifo [0:511];

  always @(posedge write_clock)
    if (fifo_write_enable) fifo[fifo_write_address] <= fifo_write_data;

  always @(posedge read_clock or posedge reset)
    if (reset) fifo_read_data <= 36'd0;
    else if (fifo_read_enable) fifo_read_data <= fifo[fifo_read_address];

  // one clock, 72 bits, a read and a write that may meet on one word
  (* ram_style = "block" *)
  reg [71:0] window [0:1023];

  always @(posedge write_clock) begin
    window_read_data <= window[window_read_address];
    if (window_write_enable) window[window_write_address] <= window_write_data;
  end

  // 4 bits wide, so the ports leave out the ninth bits
  (* ram_style = "block" *)
  reg [3:0] narrow [0:4095];

  always @(posedge write_clock) begin
    narrow_read_data <= narrow[narrow_read_address];
    if (narrow_write_enable) narrow[narrow_write_address] <= narrow_write_data;
  end

  // direct instance with the output register
  buffer_ebr buffer (
    .clk(write_clock), .write_enable(buffer_write_enable), .write_address(buffer_write_address),
    .write_data(buffer_write_data), .read_enable(buffer_read_enable), .read_address(buffer_read_address),
    .read_data(buffer_read_data)
  );

endmodule
