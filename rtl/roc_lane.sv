module roc_lane
  import roc_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic                clk,
  input  logic                rst_n,

  // configuration, static while readout runs
  input  logic [3:0]          cfg_f,
  input  logic [1:0]          cfg_d,
  input  logic [1:0]          cfg_p,
  input  logic [79:0]         cfg_ped,
  input  logic [79:0]         cfg_thr,
  input  logic [TS_BITS-1:0]  time_start,

  // readout control
  input  logic                run,
  input  logic                warm,
  input  logic                align,
  input  logic                drain,
  output logic                frame_bit,
  output logic                aligned,
  output logic                timed_out,
  output logic                in_sort,
  output logic                flushed,

  // receiver fifo
  input  logic                rx_valid,
  input  logic [10:0]         rx_data,
  output logic                rx_rd,

  // template access over spi
  input  logic                tmpl_sel,
  input  logic                tmpl_strobe,
  input  logic                tmpl_we,
  input  logic [7:0]          tmpl_addr,
  input  logic [31:0]         tmpl_wdata,
  output logic [31:0]         tmpl_rdata,

  // hit stream to the sorter
  output logic                hit_valid,
  output logic [HIT_BITS-1:0] hit_data,
  input  logic                hit_ready,
  output logic [TS_BITS-1:0]  wm,
  output logic                wm_inf,
  output logic [TS_BITS-1:0]  complete_ts,
  output logic                drop,

  // bist
  input  logic                bist_en,
  input  logic                bist_act,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_bg,
  input  logic                bist_val,
  input  logic                bist_clear,
  input  logic                bist_end,
  output logic [1:0]          bist_fail
);
endmodule
