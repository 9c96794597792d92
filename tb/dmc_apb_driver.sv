// APB master

`timescale 1ns/1ps

module dmc_apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import dmc_bench_pkg::*;
  import dmc_reference_model_pkg::*;

  int transfers;

  initial begin
    transfers = 0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  task automatic transfer(input bit write, input bit [11:0] addr, input bit [31:0] data,
                          output bit [31:0] read_data, output bit error);
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= write ? data : $urandom;
    @(posedge pclk);
    penable <= 1'b1;
    @(posedge pclk);
    if (pready !== 1'b1 && model != null)
      model.error($sformatf("APB: pready is %b in the access phase at 0x%03h", pready, addr));
    if ($isunknown({prdata, pslverr}) && !write && model != null)
      model.error($sformatf("APB: read of 0x%03h returned unknown bits", addr));
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
    transfers++;
  endtask

endmodule
