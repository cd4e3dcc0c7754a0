// ============================================================================
// l2p_ref_model.sv : transaction-level reference model of the map
// ============================================================================
package l2p_ref_model;

  // ==========================================================================
  // Time, reporting
  // ==========================================================================
  longint now;
  int     error_count;
  bit     lenient;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("[%0t] cycle %0d ERROR %s", $time, now, message);
  endfunction

  // ==========================================================================
  // Codes and request kinds
  // ==========================================================================
  localparam int ST_OK     = 0;
  localparam int ST_CRC    = 1;
  localparam int ST_ABORT  = 2;
  localparam int ST_REJECT = 3;

  localparam int REQ_LOOKUP = 0;
  localparam int REQ_OPEN   = 1;
  localparam int REQ_CLOSE  = 2;
  localparam int REQ_CONFIG = 3;

  localparam int SLOTS        = 48;
  localparam int PIN_MAX      = 15;
  localparam int PIN_SLOT_MAX = 24;

  function automatic bit [23:0] segment_of(bit [31:0] lba);
    return lba[31:8];
  endfunction

  // ==========================================================================
  // Flash map
  // ==========================================================================
  // Unwritten LBAs read a hash of the LBA, so every segment holds distinct PPAs
  bit [31:0] flash_seed;
  bit [27:0] flash_store [bit [31:0]];

  function automatic bit [27:0] seed_ppa(bit [31:0] lba);
    bit [31:0] x;
    x = lba ^ flash_seed;
    x = x * 32'h9E3779B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA77;
    x = x ^ (x >> 13);
    return x[27:0];
  endfunction

  function automatic bit [27:0] flash_read(bit [31:0] lba);
    if (flash_store.exists(lba))
      return flash_store[lba];
    return seed_ppa(lba);
  endfunction

  function automatic void flash_write(bit [31:0] lba, bit [27:0] ppa);
    flash_store[lba] = ppa;
  endfunction

  // ==========================================================================
  // CRC-32 (reflected 0xEDB88320, words least significant byte first)
  // ==========================================================================
  function automatic bit [31:0] crc32_word(bit [31:0] crc, bit [31:0] word);
    for (int b = 0; b < 32; b++)
      crc = (crc >> 1) ^ (((crc[0] ^ word[b]) != 1'b0) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  function automatic bit [31:0] frame_crc(bit [23:0] segment, bit [31:0] words [256]);
    bit [31:0] crc;
    crc = crc32_word(32'hFFFF_FFFF, {8'h00, segment});
    for (int k = 0; k < 256; k++)
      crc = crc32_word(crc, words[k]);
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  // ==========================================================================
  // SEC-DED data positions
  // ==========================================================================
  // Data bit j of a word sits at the (j+1)-th codeword position that is not a
  // power of two. A double flip leaves the data as read, so only the flips
  // that land on PPA bits change what a later read returns.
  function automatic int data_index(int position);
    int index;
    index = -1;
    if (position < 3 || (position & (position - 1)) == 0)
      return -1;
    for (int p = 3; p <= position; p++) begin
      if ((p & (p - 1)) != 0)
        index++;
    end
    return index;
  endfunction

  function automatic bit [56:0] flip_mask(bit [5:0] bit_a, bit [5:0] bit_b);
    bit [56:0] mask;
    int        j;
    mask = '0;
    j = data_index(int'(bit_a));
    if (j >= 0)
      mask[j] = ~mask[j];
    j = data_index(int'(bit_b));
    if (j >= 0)
      mask[j] = ~mask[j];
    return mask;
  endfunction

  function automatic bit crc_self_test();
    bit [31:0] words [256];
    bit        ok;
    for (int k = 0; k < 256; k++)
      words[k] = 0;
    ok = frame_crc(24'h000000, words) == 32'h1A8AB858;
    for (int k = 0; k < 256; k++)
      words[k] = k;
    ok = ok && frame_crc(24'h000123, words) == 32'h8CEF0FEE;
    return ok;
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================
  typedef struct {
    int        id;
    int        kind;
    int        lane;
    bit [7:0]  tag;
    bit [31:0] lba;
    bit [27:0] ppa;
    bit [7:0]  addr;
    bit        write;
    longint    seq;
    longint    accepted;
    int        expect_status;
  } request_t;

  request_t  outstanding [int];
  int        result_status [int];
  bit [27:0] result_ppa [int];
  longint    result_cycle [int];
  longint    result_latency [int];
  longint    next_seq;
  int        next_id;

  // Lookups answered while an earlier update of their LBA was unanswered
  typedef struct {
    request_t  request;
    bit [27:0] ppa;
  } deferred_t;

  deferred_t deferred [$];

  function automatic int request_key(int lane, bit [7:0] tag);
    return lane * 256 + int'(tag);
  endfunction

  function automatic bit tag_busy(int lane, bit [7:0] tag);
    return outstanding.exists(request_key(lane, tag));
  endfunction

  function automatic int new_id();
    next_id++;
    return next_id;
  endfunction

  function automatic bit answered(int id);
    return result_status.exists(id);
  endfunction

  // ==========================================================================
  // Updates, pins, dirty segments
  // ==========================================================================
  localparam int UPD_PENDING = 0;
  localparam int UPD_OK      = 1;
  localparam int UPD_FAILED  = 2;

  typedef struct {
    longint    seq;
    bit [27:0] ppa;
    int        state;
    int        id;
  } update_t;

  update_t history [bit [31:0]][$];
  int      pin [bit [23:0]];
  int      closes_pending [bit [23:0]];
  int      pinned_slots;
  bit      dirty [bit [23:0]];

  function automatic int pin_of(bit [23:0] segment);
    return pin.exists(segment) ? pin[segment] : 0;
  endfunction

  // ==========================================================================
  // ECC injection state
  // ==========================================================================
  // Words are keyed by their even LBA; raw_flip holds, per LBA, the PPA bits
  // that a double flip changed
  bit [27:0] reg_control;
  bit [27:0] reg_inject;
  longint    inject_used_at;
  bit        poisoned [bit [31:0]];
  bit [27:0] raw_flip [bit [31:0]];
  bit        single_flip [bit [31:0]];

  function automatic bit [31:0] word_of(bit [31:0] lba);
    return {lba[31:1], 1'b0};
  endfunction

  // ==========================================================================
  // Pins and map values
  // ==========================================================================
  // Pinned as far as eviction goes: closes in flight are counted as done
  function automatic bit surely_pinned(bit [23:0] segment);
    int pending;
    pending = closes_pending.exists(segment) ? closes_pending[segment] : 0;
    return pin_of(segment) - pending > 0;
  endfunction

  // Value that a lookup of sequence number seq must return; 1 while an
  // earlier update of the same LBA is still unanswered
  function automatic int expected_value(bit [31:0] lba, longint seq, output bit [27:0] value);
    value = flash_read(lba);
    if (!history.exists(lba))
      return 0;
    for (int i = history[lba].size() - 1; i >= 0; i--) begin
      if (history[lba][i].seq < seq) begin
        if (history[lba][i].state == UPD_PENDING)
          return 1;
        if (history[lba][i].state == UPD_OK) begin
          value = history[lba][i].ppa;
          return 0;
        end
      end
    end
    return 0;
  endfunction

  function automatic bit [27:0] current_value(bit [31:0] lba);
    if (history.exists(lba)) begin
      for (int i = history[lba].size() - 1; i >= 0; i--) begin
        if (history[lba][i].state == UPD_OK)
          return history[lba][i].ppa;
      end
    end
    return flash_read(lba);
  endfunction

  function automatic void resolve_update(bit [31:0] lba, int id, int state);
    if (!history.exists(lba))
      return;
    for (int i = 0; i < history[lba].size(); i++) begin
      if (history[lba][i].id == id)
        history[lba][i].state = state;
    end
  endfunction

  function automatic void insert_update(bit [31:0] lba, update_t update);
    int position;
    position = history.exists(lba) ? history[lba].size() : 0;
    while (position > 0 && history[lba][position - 1].seq > update.seq)
      position--;
    history[lba].insert(position, update);
  endfunction

  // What a double error leaves is now the word's content
  function automatic void settle_flips(bit [31:0] lba, bit [27:0] value);
    if (history.exists(lba)) begin
      for (int i = 0; i < history[lba].size(); i++) begin
        if (history[lba][i].state == UPD_OK)
          history[lba][i].state = UPD_FAILED;
      end
    end
    flash_write(lba, value);
    poisoned.delete(lba);
    raw_flip.delete(lba);
  endfunction

  // ==========================================================================
  // Counters expected at the configuration port
  // ==========================================================================
  int count_protocol;
  int count_refused;
  int count_crc;
  int count_corrected;
  int count_uncorrectable;
  int count_aborts;

  function automatic void clear_counts();
    count_protocol      = 0;
    count_refused       = 0;
    count_crc           = 0;
    count_corrected     = 0;
    count_uncorrectable = 0;
    count_aborts        = 0;
  endfunction

  // rc16 counters stop at 0xFFFF
  function automatic bit [27:0] rc16(int count);
    return (count > 32'hFFFF) ? 28'hFFFF : 28'(count);
  endfunction

  function automatic bit [27:0] counter_value(bit [7:0] addr);
    case (addr)
      8'h03:   return rc16(count_crc);
      8'h04:   return rc16(count_protocol);
      8'h05:   return rc16(count_corrected);
      8'h06:   return rc16(count_uncorrectable);
      8'h07:   return rc16(count_refused);
      default: return rc16(count_aborts);
    endcase
  endfunction

  // ==========================================================================
  // Counter events in port order
  // ==========================================================================
  // An event belongs to the request that caused it and is kept with the
  // cycle that request was accepted in. A clear takes the events of the
  // requests accepted before it, also those that are answered after it.
  typedef struct {
    bit [7:0] addr;
    longint   accepted;
    int       events;
  } count_event_t;

  count_event_t count_log [$];
  longint       cleared_at [6];

  function automatic void count_event(bit [7:0] addr, longint accepted, int events);
    count_event_t entry;
    if (accepted <= cleared_at[int'(addr) - 3])
      return;
    entry.addr     = addr;
    entry.accepted = accepted;
    entry.events   = events;
    count_log.push_back(entry);
    case (addr)
      8'h03:   count_crc           += events;
      8'h04:   count_protocol      += events;
      8'h05:   count_corrected     += events;
      8'h06:   count_uncorrectable += events;
      8'h07:   count_refused       += events;
      default: count_aborts        += events;
    endcase
  endfunction

  function automatic void clear_count(bit [7:0] addr, longint accepted);
    count_event_t kept [$];
    cleared_at[int'(addr) - 3] = accepted;
    foreach (count_log[i]) begin
      if (count_log[i].addr != addr)
        kept.push_back(count_log[i]);
    end
    count_log = kept;
    case (addr)
      8'h03:   count_crc           = 0;
      8'h04:   count_protocol      = 0;
      8'h05:   count_corrected     = 0;
      8'h06:   count_uncorrectable = 0;
      8'h07:   count_refused       = 0;
      default: count_aborts        = 0;
    endcase
  endfunction

  // Value of a counter read accepted in cycle accepted, counting only the
  // events of requests accepted since the clear
  function automatic bit [27:0] count_before(bit [7:0] addr, longint accepted);
    int total;
    total = 0;
    foreach (count_log[i]) begin
      if (count_log[i].addr == addr && count_log[i].accepted < accepted)
        total += count_log[i].events;
    end
    return rc16(total);
  endfunction

  // ==========================================================================
  // Write-back frame state
  // ==========================================================================
  bit        wb_frame_active;
  bit [23:0] wb_frame_segment;
  int        wb_frame_beat;

  bit [27:0] snapshot [bit [31:0]];
  bit        snapshot_dirty [bit [23:0]];
  longint    first_fetch_at;
  longint    last_frame_end [bit [23:0]];
  longint    last_wb_reset;
  int        frames_received;
  bit [23:0] frame_segments [$];

  // ==========================================================================
  // Fill episodes: one per fetch seen at the dispatcher port
  // ==========================================================================
  typedef struct {
    longint fetched;
    longint ended;
    bit     done;
    bit     bad;
    bit     risky;
    bit     abort_risk;
  } episode_t;

  episode_t episodes [bit [23:0]][$];
  int       generation;
  bit       installed [bit [23:0]];
  bit       touched [bit [23:0]];
  bit       eviction_possible;
  bit       align_suspect;
  longint   forbidden_fetch [bit [23:0]];

  // A failure code c is allowed for a request accepted at time accepted if
  // it may have merged onto an episode that can fail with c. Entry e can take
  // requests accepted after episode e-1 ended and before fetch e+1 was seen.
  function automatic bit failure_allowed(bit [23:0] segment, longint accepted, int code);
    int count;
    if (!episodes.exists(segment))
      return 0;
    count = episodes[segment].size();
    for (int e = 0; e < count; e++) begin
      bit flag;
      flag = (code == ST_CRC) ? (episodes[segment][e].bad || episodes[segment][e].risky)
                              : episodes[segment][e].abort_risk;
      if (!flag)
        continue;
      if (e > 0 && episodes[segment][e-1].done && accepted < episodes[segment][e-1].ended)
        continue;
      if (e + 1 < count && accepted >= episodes[segment][e+1].fetched)
        continue;
      return 1;
    end
    return 0;
  endfunction

  function automatic int open_episode(bit [23:0] segment);
    if (!episodes.exists(segment))
      return -1;
    for (int e = episodes[segment].size() - 1; e >= 0; e--) begin
      if (!episodes[segment][e].done)
        return e;
    end
    return -1;
  endfunction

  function automatic void note_touch(bit [23:0] segment);
    if (!touched.exists(segment)) begin
      touched[segment] = 1;
      if (touched.num() + 14 >= SLOTS)
        eviction_possible = 1;
    end
  endfunction

  // Fetch seen at the dispatcher port; returns the episode index
  function automatic int fetch_seen(bit [23:0] segment, bit dropped, bit abort_risk, bit frame_leaving);
    episode_t episode;
    int       open_index;
    open_index = open_episode(segment);
    if (forbidden_fetch.exists(segment))
      report_error($sformatf("fetch of segment %h, which no request may cause", segment));
    if (surely_pinned(segment) && !lenient)
      report_error($sformatf("fetch of pinned segment %h", segment));
    if (!eviction_possible && installed.exists(segment) && !lenient)
      report_error($sformatf("fetch of segment %h, which is resident", segment));

    // Stale beats may have failed the first fill already
    if (open_index >= 0 && !align_suspect && !episodes[segment][open_index].risky && !lenient)
      report_error($sformatf("second fetch of segment %h while its first is outstanding", segment));
    if (dirty.exists(segment) && !frame_leaving && !lenient)
      report_error($sformatf("fetch of dirty segment %h before its write-back frame", segment));
    if (first_fetch_at < 0)
      first_fetch_at = now;
    note_touch(segment);
    episode.fetched    = now;
    episode.ended      = now;
    episode.done       = dropped;
    episode.bad        = 0;
    episode.risky      = align_suspect;
    episode.abort_risk = abort_risk;
    episodes[segment].push_back(episode);
    return episodes[segment].size() - 1;
  endfunction

  // Frame for a fetch finished at the PHY
  function automatic void fill_sent(bit [23:0] segment, int e, int from_generation, bit bad);
    if (from_generation != generation || !episodes.exists(segment) || e < 0 || e >= episodes[segment].size())
      return;
    if (episodes[segment][e].done)
      return;
    episodes[segment][e].done  = 1;
    episodes[segment][e].ended = now;
    episodes[segment][e].bad   = bad;
    if (!bad && !episodes[segment][e].risky && !align_suspect)
      installed[segment] = 1;
  endfunction

  // Fetch dropped or frame abandoned at the PHY
  function automatic void fill_dropped(bit [23:0] segment, int e, int from_generation, bit abort_risk);
    if (from_generation != generation || !episodes.exists(segment) || e < 0 || e >= episodes[segment].size())
      return;
    if (episodes[segment][e].done)
      return;
    if (abort_risk)
      count_aborts++;
    episodes[segment][e].done       = 1;
    episodes[segment][e].ended      = now;
    episodes[segment][e].abort_risk = episodes[segment][e].abort_risk | abort_risk;
  endfunction

  // Stale or unsolicited beats may shift the frame alignment of every fill
  // that is outstanding now or fetched until the PHY falls idle
  function automatic void set_suspect();
    align_suspect = 1;
    foreach (episodes[segment]) begin
      for (int e = 0; e < episodes[segment].size(); e++) begin
        if (!episodes[segment][e].done)
          episodes[segment][e].risky = 1;
      end
    end
  endfunction

  // ==========================================================================
  // Write-back frames
  // ==========================================================================
  // A frame committed before the last core reset carries the map as it was
  // then; it must have started before the first fetch after that reset
  function automatic void frame_received(bit [23:0] segment, bit [27:0] ppa [256], longint started);
    bit pre_reset;
    bit matches_current;
    bit matches_snapshot;
    bit allowed;
    bit [31:0] lba;
    pre_reset        = (first_fetch_at < 0 || started < first_fetch_at) && snapshot_dirty.exists(segment);
    matches_current  = 1;
    matches_snapshot = pre_reset;
    for (int k = 0; k < 256; k++) begin
      bit [27:0] expected;
      lba = {segment, k[7:0]};
      if (lenient)
        continue;
      expected = current_value(lba) ^ (raw_flip.exists(lba) ? raw_flip[lba] : 28'h0);
      if (ppa[k] != expected)
        matches_current = 0;
      if (ppa[k] != (snapshot.exists(lba) ? snapshot[lba] : flash_read(lba)))
        matches_snapshot = 0;
    end
    allowed = dirty.exists(segment)
           || pre_reset
           || (last_frame_end.exists(segment) && last_wb_reset >= last_frame_end[segment]
               && last_wb_reset < last_frame_end[segment] + 100);
    if (!lenient && !allowed)
      report_error($sformatf("write-back frame of segment %h, which is not dirty", segment));
    if (!lenient && !matches_current && !matches_snapshot) begin
      for (int k = 0; k < 256; k++) begin
        lba = {segment, k[7:0]};
        if (!poisoned.exists(lba) && ppa[k] != current_value(lba)) begin
          report_error($sformatf("write-back frame of segment %h offset %0d carries %h, expected %h",
                          segment, k, ppa[k], current_value(lba)));
          break;
        end
      end
    end

    // Flash takes the frame; words with a double error now read what was sent
    for (int k = 0; k < 256; k++) begin
      lba = {segment, k[7:0]};
      if (k % 2 == 0) begin
        if (poisoned.exists(lba) || poisoned.exists(lba + 1))
          count_event(8'h06, now, 1);
        if (single_flip.exists(lba)) begin
          count_event(8'h05, now, 1);
          single_flip.delete(lba);
        end
      end
      if (poisoned.exists(lba) || lenient)
        settle_flips(lba, ppa[k]);
      else
        flash_write(lba, ppa[k]);
    end
    if (snapshot_dirty.exists(segment) && matches_snapshot && !matches_current)
      snapshot_dirty.delete(segment);
    dirty.delete(segment);
    installed.delete(segment);
    last_frame_end[segment] = now;
    frames_received++;
    frame_segments.push_back(segment);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Requests are dropped, and the map reverts to flash once the frames still
  // committed in the write-back ring have arrived
  function automatic void core_reset();
    foreach (history[lba]) begin
      bit [27:0] value;
      value = current_value(lba);
      if (value != flash_read(lba))
        snapshot[lba] = value;
    end
    foreach (dirty[segment])
      snapshot_dirty[segment] = 1;
    first_fetch_at = -1;
    outstanding.delete();
    deferred.delete();
    history.delete();
    pin.delete();
    closes_pending.delete();
    pinned_slots = 0;
    dirty.delete();
    poisoned.delete();
    raw_flip.delete();
    single_flip.delete();
    episodes.delete();
    generation++;
    installed.delete();
    touched.delete();
    eviction_possible = 0;
    reg_control = 28'h3;
    reg_inject  = 28'h0;
    for (int addr = 3; addr <= 8; addr++)
      clear_count(8'(addr), now);
    clear_counts();
  endfunction

  function automatic void forget_snapshot();
    snapshot.delete();
    snapshot_dirty.delete();
  endfunction

  // fill_rst_n at the core side: every issued fill may be aborted, and a fill
  // whose frame ended shortly before may not have been installed yet
  function automatic int fill_reset(longint margin);
    int aborted;
    aborted = 0;
    foreach (episodes[segment]) begin
      for (int e = 0; e < episodes[segment].size(); e++) begin
        if (!episodes[segment][e].done || episodes[segment][e].ended + margin >= now) begin
          episodes[segment][e].abort_risk = 1;
          if (!episodes[segment][e].done) begin
            aborted++;
            episodes[segment][e].done  = 1;
            episodes[segment][e].ended = now;
          end
          installed.delete(segment);
        end
      end
    end
    return aborted;
  endfunction

  function automatic void wb_reset();
    last_wb_reset = now;
  endfunction

  // ==========================================================================
  // Acceptance of a request at the command port
  // ==========================================================================
  function automatic void accept(request_t request);
    int key;
    bit [23:0] segment;
    key = request_key(request.lane, request.tag);
    if (outstanding.exists(key))
      report_error($sformatf("bench reused tag %0d on lane %0d", request.tag, request.lane));
    outstanding[key] = request;
    segment = segment_of(request.lba);
    if (request.kind == REQ_LOOKUP || request.kind == REQ_OPEN)
      note_touch(segment);
    if (request.kind == REQ_OPEN) begin
      update_t update;
      update.seq   = request.seq;
      update.ppa   = request.ppa;
      update.state = UPD_PENDING;
      update.id    = request.id;
      history[request.lba].push_back(update);
    end
    if (request.kind == REQ_CLOSE) begin
      if (!closes_pending.exists(segment))
        closes_pending[segment] = 0;
      closes_pending[segment]++;
    end
  endfunction

  // ==========================================================================
  // Responses
  // ==========================================================================
  function automatic void check_lookup_value(request_t request, bit [27:0] ppa);
    bit [27:0] value;
    deferred_t entry;
    if (expected_value(request.lba, request.seq, value) != 0) begin
      entry.request = request;
      entry.ppa     = ppa;
      deferred.push_back(entry);
      return;
    end
    if (ppa != value)
      report_error($sformatf("lookup id %0d lba %h returned PPA %h, expected %h (flash %h)",
                      request.id, request.lba, ppa, value, flash_read(request.lba)));
  endfunction

  function automatic void recheck_deferred();
    deferred_t waiting [$];
    waiting = deferred;
    deferred.delete();
    foreach (waiting[i])
      check_lookup_value(waiting[i].request, waiting[i].ppa);
  endfunction

  function automatic bit failure_ok(request_t request, int status);
    return failure_allowed(segment_of(request.lba), request.accepted, status);
  endfunction

  function automatic void config_response(request_t request, int status, bit [27:0] value);
    bit [27:0] expected;
    bit        known;
    bit        exact;
    known = 1;
    exact = 1;
    case (request.addr)
      8'h00: begin
        if (request.write)
          reg_control = request.ppa & 28'h7;
        expected = reg_control;
      end
      8'h01: begin
        if (request.write) begin
          reg_inject     = request.ppa & 28'h3FFF;
          inject_used_at = -1;
        end
        expected = reg_inject;
        // The arm bit clears at the RMW write, a few cycles after the open
        if (inject_used_at >= 0 && request.accepted < inject_used_at + 8)
          exact = 0;
      end
      8'h02: exact = 0;
      8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08: exact = 0;
      default: known = 0;
    endcase
    if (!known) begin
      if (status != ST_REJECT || value != 0)
        report_error($sformatf("config id %0d address %h: status %0d value %h, expected status 3 value 0",
                        request.id, request.addr, status, value));
      return;
    end
    if (status != ST_OK)
      report_error($sformatf("config id %0d address %h: status %0d, expected 0", request.id, request.addr, status));
    if (exact && value != expected)
      report_error($sformatf("config id %0d address %h returned %h, expected %h",
                      request.id, request.addr, value, expected));
    if (!exact && request.addr == 8'h01 && (value & 28'h3FFE) != (expected & 28'h3FFE))
      report_error($sformatf("config id %0d ECC_INJECT returned %h, expected %h", request.id, value, expected));
  endfunction

  function automatic void open_response(request_t request, int status, bit [27:0] value);
    bit [23:0] segment;
    int        count;
    int        expected;
    segment  = segment_of(request.lba);
    count    = pin_of(segment);
    expected = (count >= PIN_MAX || (count == 0 && pinned_slots >= PIN_SLOT_MAX)) ? ST_REJECT : ST_OK;
    if (status == ST_CRC || status == ST_ABORT) begin
      if (!failure_ok(request, status) && !lenient)
        report_error($sformatf("open id %0d lba %h answered %0d with no failed fill",
                               request.id, request.lba, status));
      resolve_update(request.lba, request.id, UPD_FAILED);
      return;
    end
    if (status != expected && !lenient)
      report_error($sformatf("open id %0d lba %h answered %0d, expected %0d (pin %0d, pinned slots %0d)",
                      request.id, request.lba, status, expected, count, pinned_slots));
    if (status == ST_REJECT) begin
      count_event(8'h07, request.accepted, 1);
      resolve_update(request.lba, request.id, UPD_FAILED);
      return;
    end
    if (value != request.ppa && !lenient)
      report_error($sformatf("open id %0d returned PPA %h, expected %h", request.id, value, request.ppa));
    resolve_update(request.lba, request.id, UPD_OK);
    if (count == 0)
      pinned_slots++;
    pin[segment] = count + 1;
    dirty[segment] = 1;

    // The read of the word is decoded; the other half is written back as read
    begin
      bit [31:0] even;
      bit [31:0] other;
      even  = word_of(request.lba);
      other = request.lba ^ 32'h1;
      if (single_flip.exists(even)) begin
        count_event(8'h05, request.accepted, 1);
        single_flip.delete(even);
      end
      if (poisoned.exists(even)) begin
        update_t settled;
        count_event(8'h06, request.accepted, 1);
        settled.seq   = request.seq;
        settled.ppa   = current_value(other) ^ raw_flip[other];
        settled.state = UPD_OK;
        settled.id    = -1;
        insert_update(other, settled);
        poisoned.delete(even);
        poisoned.delete(even + 1);
        raw_flip.delete(even);
        raw_flip.delete(even + 1);
      end
    end

    // An armed injection flips the word that this open writes
    if (reg_inject[0]) begin
      bit [31:0] even;
      bit [56:0] mask;
      even = word_of(request.lba);
      if (!reg_inject[1]) begin
        single_flip[even] = 1;
      end else if (reg_inject[7:2] != reg_inject[13:8]) begin
        mask = flip_mask(reg_inject[7:2], reg_inject[13:8]);
        poisoned[even]     = 1;
        poisoned[even + 1] = 1;
        raw_flip[even]     = mask[27:0];
        raw_flip[even + 1] = mask[55:28];
      end
      reg_inject[0]  = 0;
      inject_used_at = now;
    end
    recheck_deferred();
  endfunction

  function automatic void close_response(request_t request, int status, bit [27:0] value);
    bit [23:0] segment;
    int        count;
    segment = segment_of(request.lba);
    count   = pin_of(segment);
    if (closes_pending.exists(segment) && closes_pending[segment] > 0)
      closes_pending[segment]--;
    if (status == ST_CRC || status == ST_ABORT) begin
      if (!failure_ok(request, status) && !lenient)
        report_error($sformatf("close id %0d lba %h answered %0d with no failed fill",
                               request.id, request.lba, status));
      return;
    end
    if (status != (count > 0 ? ST_OK : ST_REJECT) && !lenient)
      report_error($sformatf("close id %0d lba %h answered %0d with pin count %0d",
                             request.id, request.lba, status, count));
    if (status == ST_REJECT) begin
      count_event(8'h04, request.accepted, 1);
      return;
    end
    if (value != 0 && !lenient)
      report_error($sformatf("close id %0d returned PPA %h, expected 0", request.id, value));
    if (count > 0) begin
      pin[segment] = count - 1;
      if (count == 1)
        pinned_slots--;
    end
  endfunction

  function automatic void lookup_response(request_t request, int status, bit [27:0] ppa);
    bit poison;
    poison = poisoned.exists(request.lba);
    if (lenient)
      return;
    if (status == ST_OK && single_flip.exists(word_of(request.lba)))
      count_event(8'h05, request.accepted, 1);
    if (status == ST_REJECT && poison)
      count_event(8'h06, request.accepted, 1);
    case (status)
      ST_OK: begin
        if (poison)
          report_error($sformatf("lookup id %0d lba %h answered 0 from a word with a double error",
                                 request.id, request.lba));
        else
          check_lookup_value(request, ppa);
      end
      ST_CRC, ST_ABORT: begin
        if (!failure_ok(request, status))
          report_error($sformatf("lookup id %0d lba %h answered %0d with no failed fill",
                                 request.id, request.lba, status));
      end
      default: begin
        if (!poison)
          report_error($sformatf("lookup id %0d lba %h answered 3 from a clean word", request.id, request.lba));
      end
    endcase
  endfunction

  function automatic void response(int lane, bit [7:0] tag, bit [27:0] ppa, int status);
    int key;
    request_t request;
    key = request_key(lane, tag);
    if (!outstanding.exists(key)) begin
      report_error($sformatf("response on lane %0d with tag %0d that no request is waiting for", lane, tag));
      return;
    end
    request = outstanding[key];
    outstanding.delete(key);
    result_status[request.id]  = status;
    result_ppa[request.id]     = ppa;
    result_cycle[request.id]   = now;
    result_latency[request.id] = now - request.accepted;
    if (request.expect_status >= 0 && status != request.expect_status)
      report_error($sformatf("request id %0d lba %h answered %0d, expected %0d",
                      request.id, request.lba, status, request.expect_status));
    case (request.kind)
      REQ_LOOKUP: lookup_response(request, status, ppa);
      REQ_OPEN:   open_response(request, status, ppa);
      REQ_CLOSE:  close_response(request, status, ppa);
      default:    config_response(request, status, ppa);
    endcase
  endfunction

  // ==========================================================================
  // Start of a run
  // ==========================================================================
  function automatic void init(bit [31:0] seed);
    now                 = 0;
    error_count         = 0;
    lenient             = 0;
    next_seq            = 0;
    next_id             = 0;
    flash_seed          = seed;
    inject_used_at      = -1;
    last_wb_reset       = -1;
    frames_received     = 0;
    align_suspect       = 0;
    core_reset();
    forget_snapshot();
    if (!crc_self_test())
      report_error("the model's CRC-32 misses the check values of the interface specification");
  endfunction

endpackage
