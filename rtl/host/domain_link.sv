// Configuration and status exchange between the core register file and one clock domain
//
// The core side sends the whole configuration with a cdc_bundle whenever it differs from the
// last copy sent and whenever the domain reports that it holds no copy,
// which is the case from its reset until the next update arrives. current is high only while
// the domain holds exactly the value in the register file. Status flows the other way,
// resent as soon as the previous transfer has been acknowledged.
module domain_link #(
  parameter int                   CFG_WIDTH  = 1,
  parameter logic [CFG_WIDTH-1:0] CFG_RESET  = '0,
  parameter int                   STAT_WIDTH = 1
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [CFG_WIDTH-1:0]  core_cfg,
  output logic                  core_current,
  output logic [STAT_WIDTH-1:0] core_stat,

  input  logic                  clk,
  input  logic                  rst_n,
  output logic [CFG_WIDTH-1:0]  cfg,
  input  logic [STAT_WIDTH-1:0] stat
);

  // configuration, core side
  logic                 send, busy, done;
  logic [CFG_WIDTH-1:0] sent_copy;
  logic                 dirty;
  logic                 held, held_at_core;
  logic [2:0]           settle;
  logic                 cfg_update;
  logic [CFG_WIDTH-1:0] cfg_at_domain;

  // After a core reset held_at_core reads low until it has resynchronized, which forces a send.
  assign dirty = core_cfg != sent_copy;
  assign send  = !busy && settle == 3'd0 && (dirty || !held_at_core);

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      sent_copy <= CFG_RESET;
      settle    <= '0;
    end else begin
      if (send)
        sent_copy <= core_cfg;

      // Give the domain's held flag time to cross before trusting it again.
      if (done)
        settle <= 3'd4;
      else if (settle != 3'd0)
        settle <= settle - 3'd1;
    end

  sync_bits #(.WIDTH(1)) held_sync (
    .clk(core_clk), .rst_n(core_rst_n), .d(held), .q(held_at_core)
  );

  assign core_current = held_at_core && !dirty && !busy && settle == 3'd0;

  cdc_bundle #(.WIDTH(CFG_WIDTH)) cfg_bundle (
    .src_clk(core_clk), .src_rst_n(core_rst_n), .src_data(core_cfg), .src_send(send),
    .src_busy(busy), .src_done(done),
    .dst_clk(clk), .dst_rst_n(rst_n), .dst_data(cfg_at_domain), .dst_update(cfg_update)
  );

  // configuration, domain side
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg  <= CFG_RESET;
      held <= 1'b0;
    end else if (cfg_update) begin
      cfg  <= cfg_at_domain;
      held <= 1'b1;
    end

  // status
  logic                  stat_busy;
  logic                  stat_update;
  logic [STAT_WIDTH-1:0] stat_at_core;

  /* verilator lint_off PINCONNECTEMPTY */  // resent continuously, no completion needed
  cdc_bundle #(.WIDTH(STAT_WIDTH)) stat_bundle (
    .src_clk(clk), .src_rst_n(rst_n), .src_data(stat), .src_send(!stat_busy),
    .src_busy(stat_busy), .src_done(),
    .dst_clk(core_clk), .dst_rst_n(core_rst_n), .dst_data(stat_at_core), .dst_update(stat_update)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      core_stat <= '0;
    else if (stat_update)
      core_stat <= stat_at_core;

endmodule
