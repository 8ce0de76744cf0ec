`timescale 1ns/1ps
module qspi_master
  import reg_pkg::*;
(
  output logic       sck,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  // 12.5 MHz, the fastest SCK that the register clock can oversample
  real        half_period = 40.0;
  logic [3:0] drive = '0;
  logic       drive_enable = 1'b0;
  bit         busy = 0;
  int         accesses = 0;
  // a scenario sets the gap to zero to start a command in the first cycle after a reset
  real        end_gap = 80.0;
  realtime    last_start = 0;

  assign io = drive_enable ? drive : 4'bzzzz;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
  end

  // command, address and write data leave on falling edges and are sampled on rising ones
  task automatic transfer(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] result);
    logic [55:0] nibbles;
    int driven;
    int clocks;
    bit reading;

    wait (!busy);
    busy = 1;
    reading = command == QSPI_READ;
    nibbles = {command, address, data};
    driven = reading ? 6 : 14;
    clocks = reading ? 6 + DUMMY_CLOCKS + 8 : 14;
    result = '0;

    cs_n = 1'b0;
    last_start = $realtime;
    drive_enable = 1'b1;
    drive = nibbles[55:52];
    #(half_period);
    for (int k = 1; k <= clocks; k++) begin
      sck = 1'b1;
      if (reading && k > 6 + DUMMY_CLOCKS) result = {result[27:0], io};
      #(half_period);
      sck = 1'b0;
      if (k < driven) drive = nibbles[55 - 4 * k -: 4];
      else drive_enable = 1'b0;
      #(half_period);
    end
    cs_n = 1'b1;
    drive_enable = 1'b0;
    #(end_gap);
    accesses++;
    busy = 0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    transfer(QSPI_WRITE, address, data, unused);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    transfer(QSPI_READ, address, '0, data);
  endtask

endmodule
