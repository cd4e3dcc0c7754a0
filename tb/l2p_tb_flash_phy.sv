// ============================================================================
// l2p_tb_flash_phy.sv : flash PHY and dispatcher model for fills
// ============================================================================
module l2p_tb_flash_phy (
  input  logic        core_clk,
  input  logic        fill_clk,
  input  logic        core_rst_n,
  input  logic        fill_rst_n,
  input  logic        fetch_valid,
  input  logic [23:0] fetch_segment,
  output logic [31:0] fill_data,
  output logic        fill_valid
);
  timeunit 1ns;
  timeprecision 1ps;

  import l2p_ref_model::*;
  import l2p_tb_env::*;

  bit        armed;
  job_t      job;
  int        wait_count;
  bit [31:0] words [256];
  bit [31:0] crc;
  bit        bad;
  int        idle_cycles;

  initial begin
    armed               = 0;
    phy_latency_min     = 2;
    phy_latency_max     = 12;
    phy_gap_percent     = 0;
    phy_serve_stale     = 0;
    phy_corrupt_crc     = 0;
    phy_corrupt_data    = 0;
    phy_sending         = 0;
    phy_waiting         = 0;
    phy_beat            = 0;
    phy_frames_sent     = 0;
    phy_fetches_seen    = 0;
    phy_fetches_dropped = 0;
    wait_count          = 0;
    idle_cycles         = 0;
    fill_valid          = 0;
    fill_data           = '0;
  end

  // ==========================================================================
  // Fetches from the dispatcher port
  // ==========================================================================
  // The dispatcher is reset with the block, and the flash side drops every
  // fetch issued before the release of fill_rst_n
  always @(negedge core_clk) begin
    if (armed && !core_rst_n) begin
      foreach (phy_queue[i]) begin
        if (!phy_queue[i].unsolicited)
          fill_dropped(phy_queue[i].segment, phy_queue[i].episode, phy_queue[i].generation, 0);
      end
      phy_queue.delete();
      phy_waiting = 0;
    end
    if (armed && fetch_valid) begin
      job_t fresh;
      bit   drop;
      bit   leaving;
      drop    = !core_rst_n || (!fill_rst_n && !phy_serve_stale);
      leaving = wb_frame_active && wb_frame_segment == fetch_segment;
      fresh.segment     = fetch_segment;
      fresh.episode     = fetch_seen(fetch_segment, drop, !fill_rst_n, leaving);
      fresh.generation  = generation;
      fresh.unsolicited = 0;
      fresh.stale       = !fill_rst_n;
      fresh.beats       = 257;
      fresh.seen        = now;
      phy_fetches_seen++;
      phy_fetch_log.push_back(fetch_segment);
      phy_fetch_time_log.push_back(now);
      if (drop)
        phy_fetches_dropped++;
      else
        phy_queue.push_back(fresh);
    end
  end

  // ==========================================================================
  // Frame sender, launched on the rising edge of fill_clk
  // ==========================================================================
  function automatic void start_frame();
    job = phy_queue.pop_front();
    if (wb_frame_active && wb_frame_segment == job.segment && !job.unsolicited)
      report_error($sformatf("fill of segment %h starts while its write-back frame is still arriving", job.segment));
    for (int k = 0; k < 256; k++)
      words[k] = {4'($urandom), job.unsolicited ? 28'($urandom) : flash_read({job.segment, k[7:0]})};
    crc = frame_crc(job.segment, words);
    bad = 0;
    if (!job.unsolicited && phy_corrupt_crc > 0) begin
      phy_corrupt_crc--;
      crc = crc ^ (32'h1 << ($urandom % 32));
      bad = 1;
    end else if (!job.unsolicited && phy_corrupt_data > 0) begin
      int word;
      int position;
      phy_corrupt_data--;
      word     = $urandom % 256;
      position = $urandom % 28;
      words[word][position] = ~words[word][position];
      bad = 1;
    end
    if (job.stale)
      set_suspect();
    phy_sending = 1;
    phy_beat    = 0;
  endfunction

  always @(posedge fill_clk) begin
    // A PHY that wrongly keeps its queue over the reset sends stale frames
    if (!fill_rst_n && phy_serve_stale) begin
      if (phy_sending)
        job.stale = 1;
      foreach (phy_queue[i])
        phy_queue[i].stale = 1;
      if (phy_sending || phy_queue.size() > 0)
        set_suspect();
    end

    if (!fill_rst_n && !phy_serve_stale) begin
      if (phy_sending && !job.unsolicited)
        fill_dropped(job.segment, job.episode, job.generation, 1);
      foreach (phy_queue[i]) begin
        if (!phy_queue[i].unsolicited)
          fill_dropped(phy_queue[i].segment, phy_queue[i].episode, phy_queue[i].generation, 1);
      end
      phy_queue.delete();
      phy_sending = 0;
      phy_waiting = 0;
    end

    if (!fill_rst_n) begin
      fill_valid <= 1'b0;
      fill_data  <= $urandom;
    end else if (phy_sending) begin
      if (phy_beat > 0 && ($urandom % 100) < phy_gap_percent) begin
        fill_valid <= 1'b0;
        fill_data  <= $urandom;
      end else begin
        fill_valid <= 1'b1;
        fill_data  <= (phy_beat < 256) ? words[phy_beat] : crc;
        phy_beat++;
        if (phy_beat == job.beats || phy_beat == 257) begin
          phy_sending = 0;
          phy_frames_sent++;
          if (!job.unsolicited)
            fill_sent(job.segment, job.episode, job.generation, bad);
        end
      end
    end else begin
      fill_valid <= 1'b0;
      fill_data  <= $urandom;
      if (!phy_waiting && phy_queue.size() > 0) begin
        phy_waiting = 1;
        wait_count  = phy_latency_min + (($urandom % 1000) % (phy_latency_max - phy_latency_min + 1));
      end
      if (phy_waiting) begin
        if (wait_count <= 0) begin
          phy_waiting = 0;
          start_frame();
        end else begin
          wait_count--;
        end
      end
    end

    // Alignment is trusted again once the port has been idle for a while
    if (phy_idle()) begin
      idle_cycles++;
      if (idle_cycles == 40)
        align_suspect = 0;
    end else begin
      idle_cycles = 0;
    end
  end

endmodule
