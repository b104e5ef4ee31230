// March C- over the ten macros, with the drain before it and the invalidation after it.
module memory_bist
  import wallaby_tlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    start,
  output logic                    busy,
  output logic                    done,
  output logic [9:0]              fail,
  output logic                    close_ports,
  input  logic                    drained,
  output logic                    bist_active,
  output logic                    bist_ce,
  output logic                    bist_small_ce,
  output logic                    bist_we,
  output logic [7:0]              bist_addr,
  output logic                    bist_data,      // background bit, repeated over the row
  input  logic [7:0][127:0]       way_rdata,
  input  logic [1:0][45:0]        small_rdata,
  output logic                    clear_start,
  input  logic                    clear_busy
);
endmodule
