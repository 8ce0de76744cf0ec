`timescale 1ns/1ps
module tb_ram_shapes;
  logic write_clock = 1'b0;
  logic read_clock = 1'b0;
  logic reset = 1'b1;

  always #5 write_clock = !write_clock;
  always #3.7 read_clock = !read_clock;

  logic [8:0]  fifo_write_address, fifo_read_address;
  logic        fifo_write_enable, fifo_read_enable;
  logic [35:0] fifo_write_data;
  logic [9:0]  window_read_address, window_write_address;
  logic        window_write_enable;
  logic [71:0] window_write_data;
  logic [11:0] narrow_write_address, narrow_read_address;
  logic        narrow_write_enable;
  logic [3:0]  narrow_write_data;
  logic [10:0] buffer_write_address, buffer_read_address;
  logic        buffer_write_enable, buffer_read_enable;
  logic [8:0]  buffer_write_data;

  logic [35:0] fifo_rtl, fifo_netlist;
  logic [71:0] window_rtl, window_netlist;
  logic [3:0]  narrow_rtl, narrow_netlist;
  logic [8:0]  buffer_rtl, buffer_netlist;

  ram_shapes reference (.*, .fifo_read_data(fifo_rtl), .window_read_data(window_rtl),
                        .narrow_read_data(narrow_rtl), .buffer_read_data(buffer_rtl));
  ram_shapes_netlist netlist (.*, .fifo_read_data(fifo_netlist), .window_read_data(window_netlist),
                              .narrow_read_data(narrow_netlist), .buffer_read_data(buffer_netlist));

  // addresses stay in a few words, so that reads find written data and the window ports often meet
  always @(negedge write_clock) begin
    fifo_write_address <= 9'($urandom_range(15));
    fifo_write_enable <= 1'($urandom);
    fifo_write_data <= {$urandom, $urandom};
    window_read_address <= 10'($urandom_range(15));
    window_write_address <= 10'($urandom_range(15));
    window_write_enable <= 1'($urandom);
    window_write_data <= {$urandom, $urandom, $urandom};
    narrow_write_address <= 12'($urandom_range(31));
    narrow_read_address <= 12'($urandom_range(31));
    narrow_write_enable <= 1'($urandom);
    narrow_write_data <= 4'($urandom);
    buffer_write_address <= 11'($urandom_range(15));
    buffer_read_address <= 11'($urandom_range(15));
    buffer_write_enable <= 1'($urandom);
    buffer_read_enable <= 1'($urandom);
    buffer_write_data <= 9'($urandom);
    reset <= $urandom_range(199) == 0;
  end

  always @(negedge read_clock) begin
    fifo_read_address <= 9'($urandom_range(15));
    fifo_read_enable <= 1'($urandom);
  end

  int compared = 0;
  int errors = 0;

  always @(posedge write_clock)
    if (!reset) begin
      compared++;
      if (window_rtl !== window_netlist || narrow_rtl !== narrow_netlist || buffer_rtl !== buffer_netlist) begin
        errors++;
        if (errors <= 5)
          $display("mismatch at %0t ns: window %h/%h narrow %h/%h buffer %h/%h", $time, window_rtl,
                   window_netlist, narrow_rtl, narrow_netlist, buffer_rtl, buffer_netlist);
      end
    end

  always @(posedge read_clock)
    if (!reset && fifo_rtl !== fifo_netlist) begin
      errors++;
      if (errors <= 5) $display("mismatch at %0t ns: fifo %h/%h", $time, fifo_rtl, fifo_netlist);
    end

  initial begin
    #200us;
    if (compared < 10000) $display("FAIL ram shapes: only %0d cycles compared", compared);
    else if (errors != 0) $display("FAIL ram shapes: %0d mismatches in %0d cycles", errors, compared);
    else $display("PASS ram shapes: %0d cycles, no mismatch", compared);
    $finish;
  end
endmodule
