module qspi_slave
  import reg_pkg::QSPI_READ, reg_pkg::QSPI_WRITE;
#(
  parameter int DUMMY_CLOCKS = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        sampler_rst,

  input  logic        sck,
  input  logic        cs_n,
  input  logic [3:0]  io_in,
  output logic [3:0]  io_out,
  output logic [3:0]  io_oe,

  output logic [15:0] address,
  output logic        write_valid,
  output logic [31:0] write_data,
  output logic        read_valid,
  input  logic [31:0] read_data,
  output logic        read_done,
  output logic        aborted,
  output logic        unknown
);

  localparam logic [4:0] ADDRESS_END = 5'd5;
  localparam logic [4:0] DATA_START = ADDRESS_END + 5'(DUMMY_CLOCKS);
  localparam logic [4:0] WRITE_END = ADDRESS_END + 5'd8;
  localparam logic [4:0] READ_END = DATA_START + 5'd8;

  // pin samplers
  // kept out of the block reset, so a select in the first cycle after that reset is still seen
  logic       cs_sync;
  logic       sck_sync;
  logic [3:0] io_sync;
  logic       cs_last;
  logic       sck_last;

  cdc_sync #(.WIDTH(6), .RESET_VALUE(6'b10_0000)) u_pins (
    .clk(clk), .rst(sampler_rst), .d({cs_n, sck, io_in}), .q({cs_sync, sck_sync, io_sync})
  );

  always_ff @(posedge clk or posedge sampler_rst)
    if (sampler_rst) begin
      cs_last <= 1'b1;
      sck_last <= 1'b0;
    end else begin
      cs_last <= cs_sync;
      sck_last <= sck_sync;
    end

  logic select;
  logic rise;

  assign select = cs_last && !cs_sync;
  assign rise = sck_sync && !sck_last;

  // command sequencer
  logic        active;
  logic        reading;
  logic [4:0]  clocks;
  logic [31:0] shift;
  logic [7:0]  command;
  logic [2:0]  nibble;

  assign command = {shift[3:0], io_sync};
  assign nibble = 3'(clocks - DATA_START);

  // the shift register holds the write data from the last clock of a write until the next command
  assign write_data = shift;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active <= 1'b0;
      reading <= 1'b0;
      clocks <= '0;
      shift <= '0;
      address <= '0;
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      read_done <= 1'b0;
      aborted <= 1'b0;
      unknown <= 1'b0;
      io_out <= '0;
      io_oe <= '0;
    end else begin
      write_valid <= 1'b0;
      read_valid <= 1'b0;
      read_done <= 1'b0;
      aborted <= 1'b0;
      unknown <= 1'b0;

      if (cs_sync) begin
        aborted <= active && clocks != 0;
        active <= 1'b0;
        io_oe <= '0;
      end else if (select) begin
        active <= 1'b1;
        clocks <= '0;
      end else if (active && rise) begin
        clocks <= clocks + 1'b1;
        shift <= {shift[27:0], io_sync};

        if (clocks == 1) begin
          reading <= command == QSPI_READ;
          if (command != QSPI_READ && command != QSPI_WRITE) begin
            unknown <= 1'b1;
            active <= 1'b0;
          end
        end

        if (clocks == ADDRESS_END) begin
          address <= {shift[11:0], io_sync};
          read_valid <= reading;
        end

        if (!reading && clocks == WRITE_END) begin
          write_valid <= 1'b1;
          active <= 1'b0;
        end

        // data out changes after the rising edge, so the master samples it at the next one.
        // read_data holds its word from the address to the end of the command
        if (reading && clocks >= DATA_START && clocks < READ_END) begin
          io_out <= read_data[4 * (7 - nibble) +: 4];
          io_oe <= '1;
        end
        if (reading && clocks == READ_END) begin
          io_oe <= '0;
          read_done <= 1'b1;
          active <= 1'b0;
        end
      end
    end

endmodule
