`timescale 1ns/1ps
// APB requester with the timing checks of the register interface
module apb_driver (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);
  int transfers;
  int reset_edges;
  bit released;

  initial begin
    transfers = 0;
    reset_edges = 0;
    released = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // No transfer completes while the register bank is in reset, from the
  // first edge on. Only the power-up reset may find the synchronizer not yet
  // set.
  always @(posedge apb_clk) begin
    reset_edges = apb_rst_n ? 0 : reset_edges + 1;
    if (apb_rst_n) released = 1;
    if ((released || reset_edges > 1) && !apb_rst_n && (apb_pready || apb_pslverr)) begin
      bench_report::fail("apb_pready or apb_pslverr high during APB reset");
    end
  end

  // One transfer. With at_once the setup phase starts now rather than at the next falling edge, and
  // after_reset allows extra wait states while the reset synchronizer releases.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, input bit at_once = 0,
                          input bit after_reset = 0);
    int waits;
    if (!at_once) @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready) break;
      waits++;
      if (waits > 16) begin
        bench_report::fail($sformatf("APB transfer to %03h never completed", address));
        break;
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (!after_reset && waits != 1) begin
      bench_report::fail($sformatf("APB transfer to %03h completed after %0d wait states, expected one", address, waits));
    end
    end_transfer();
  endtask

  // Setup and access phases of a read, left open just after the edge at which apb_pready rises
  task automatic open_read(input logic [11:0] address);
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    apb_pwdata = '0;
    @(negedge apb_clk);
    apb_penable = 1;
    for (int waits = 0; waits < 16; waits++) begin
      @(posedge apb_clk);
      #0.001;
      if (apb_pready) return;
    end
    bench_report::fail($sformatf("APB read of %03h never raised apb_pready", address));
  endtask

  task automatic end_transfer();
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
    transfers++;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(1, address, data, unused, error);
    if (error) bench_report::fail($sformatf("apb_pslverr on a write to %03h", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(0, address, 32'h0, data, error);
    if (error) bench_report::fail($sformatf("apb_pslverr on a read of %03h", address));
  endtask
endmodule
