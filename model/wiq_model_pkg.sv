// -----------------------------------------------------------------------------
// wiq_model_pkg.sv  Cycle reference model of queue, steering and windows
// -----------------------------------------------------------------------------

package wiq_model_pkg;

  import wiq_pkg::*;

  typedef logic [UOP_BITS-1:0] uop_t;

  // ---------------------------------------------------------------- field access

  function automatic int dst_tag(uop_t u);
    return int'(u[DST_TAG_LSB +: TAG_BITS]);
  endfunction

  function automatic bit dst_valid(uop_t u);
    return u[DST_VALID];
  endfunction

  function automatic int src_tag(uop_t u, int j);
    return j == 0 ? int'(u[SRC1_TAG_LSB +: TAG_BITS]) : int'(u[SRC2_TAG_LSB +: TAG_BITS]);
  endfunction

  function automatic bit src_valid(uop_t u, int j);
    return j == 0 ? u[SRC1_VALID] : u[SRC2_VALID];
  endfunction

  function automatic int dst_reg(uop_t u);
    return int'(u[DST_REG_LSB +: REG_BITS]);
  endfunction

  function automatic int src_reg(uop_t u, int j);
    return j == 0 ? int'(u[SRC1_REG_LSB +: REG_BITS]) : int'(u[SRC2_REG_LSB +: REG_BITS]);
  endfunction

  // Bench tag in the operation field
  function automatic int uop_id(uop_t u);
    return int'(u[OPERATION_LSB +: 32]);
  endfunction

  // A slot reads a register once even when both sources name it
  function automatic bit reads_reg(uop_t u, int r);
    return (u[SRC1_VALID] && src_reg(u, 0) == r) || (u[SRC2_VALID] && src_reg(u, 1) == r);
  endfunction

  // ---------------------------------------------------------------- group

  class wiq_group;
    int          id;
    uop_t        uop[SLOTS];
    bit [5:0]    valid;
    int          xfer_cycle;
    int          q2_first;
    int          commit_cycle;
    int          cluster[SLOTS];
    bit [5:0]    neighbor;
    int          follow[SLOTS];
    bit          tie;
    int          hold_count;

    function new();
      id           = -1;
      valid        = '0;
      xfer_cycle   = -1;
      q2_first     = -1;
      commit_cycle = -1;
      neighbor     = '0;
      hold_count   = 0;
      foreach (uop[s]) begin
        uop[s]     = '0;
        cluster[s] = -1;
        follow[s]  = 0;
      end
    endfunction
  endclass

  // ---------------------------------------------------------------- partition

  typedef struct {
    uop_t uop;
    int   age;
    int   column;
    bit   ready[2];
  } entry_t;

  class wiq_cluster_model;
    int      index;
    int      entries;
    entry_t  window[$];
    uop_t    buffer[$];
    int      next_column;
    int      age_count;
    bit      board[TAGS];
    int      max_buffer;

    function new(int index, int entries);
      this.index   = index;
      this.entries = entries;
      reset();
    endfunction

    function void reset();
      window.delete();
      buffer.delete();
      next_column = 0;
      age_count   = 0;
      foreach (board[t]) board[t] = 1'b1;
    endfunction

    function int held();
      return window.size() + buffer.size();
    endfunction

    // One cycle: wakeup, select, crossbar write, scoreboard update.
    // compare holds the tags compared this cycle, arrival the group at P0.
    function void cycle(bit compare[TAGS], wiq_group arrival, output uop_t grant[2], output bit grant_valid[2]);
      int   first;
      int   second;
      uop_t incoming[$];
      bit   from_input[$];
      int   written;
      int   from_slot[$];
      uop_t arrival_uop[SLOTS];
      bit [5:0] arrival_valid;

      grant_valid[0] = 1'b0;
      grant_valid[1] = 1'b0;
      grant[0]       = '0;
      grant[1]       = '0;

      // wakeup
      foreach (window[e])
        for (int j = 0; j < 2; j++)
          if (!window[e].ready[j] && compare[src_tag(window[e].uop, j)])
            window[e].ready[j] = 1'b1;

      // select, window kept in age order
      first  = -1;
      second = -1;
      foreach (window[e]) begin
        if (window[e].ready[0] && window[e].ready[1]) begin
          if (first < 0)
            first = e;
          else if (second < 0 && window[e].column != window[first].column)
            second = e;
        end
      end
      if (first >= 0) begin
        grant[0]       = window[first].uop;
        grant_valid[0] = 1'b1;
      end
      if (second >= 0) begin
        grant[1]       = window[second].uop;
        grant_valid[1] = 1'b1;
        window.delete(second);
      end
      if (first >= 0)
        window.delete(first);

      // crossbar, buffer first and then the input register in slot order
      foreach (buffer[b]) begin
        incoming.push_back(buffer[b]);
        from_input.push_back(1'b0);
        from_slot.push_back(-1);
      end
      buffer.delete();
      if (arrival != null) begin
        arrival_valid = arrival.valid;
        foreach (arrival_uop[s]) begin
          arrival_uop[s] = arrival.uop[s];
          if (arrival_valid[s] && arrival.cluster[s] == index) begin
            incoming.push_back(arrival_uop[s]);
            from_input.push_back(1'b1);
            from_slot.push_back(s);
          end
        end
      end
      else
        arrival_valid = '0;

      written = 0;
      foreach (incoming[i]) begin
        if (written < COLUMNS) begin
          entry_t entry;
          entry.uop    = incoming[i];
          entry.age    = age_count++;
          entry.column = (next_column + written) % COLUMNS;
          for (int j = 0; j < 2; j++) begin
            int tag = src_tag(incoming[i], j);
            if (!src_valid(incoming[i], j))
              entry.ready[j] = 1'b1;
            else begin
              entry.ready[j] = board[tag] || compare[tag];
              if (from_input[i])
                for (int p = 0; p < from_slot[i]; p++)
                  if (arrival_valid[p] && dst_valid(arrival_uop[p]) && dst_tag(arrival_uop[p]) == tag)
                    entry.ready[j] = 1'b0;
            end
          end
          window.push_back(entry);
          written++;
        end
        else
          buffer.push_back(incoming[i]);
      end
      next_column = (next_column + written) % COLUMNS;

      // scoreboard: set by compares, cleared by the group's destinations
      foreach (board[t])
        if (compare[t])
          board[t] = 1'b1;
      for (int s = 0; s < SLOTS; s++)
        if (arrival_valid[s] && dst_valid(arrival_uop[s]))
          board[dst_tag(arrival_uop[s])] = 1'b0;

      if (buffer.size() > max_buffer)
        max_buffer = buffer.size();
    endfunction

  endclass

  // ---------------------------------------------------------------- whole block

  class wiq_model;
    int               entries;
    int               threshold[CLUSTERS];

    // queue and steering pipeline
    wiq_group         queue[$];
    wiq_group         q0;
    wiq_group         q1;
    wiq_group         skid;
    wiq_group         q2;
    int               flush_cycles[$];

    // cluster map
    int               map_cluster[REGS];
    bit               map_pending[REGS];
    int               map_count[REGS];
    int               map_tag[REGS];
    int               wb_last[$];
    int               wb_older[$];

    // occupancy
    int               occupancy[CLUSTERS];
    int               committed_last[CLUSTERS];

    // counters at the end of the last cycle and one cycle earlier
    longint unsigned  steered[CLUSTERS];
    longint unsigned  neighbor_steers;
    longint unsigned  groups;
    longint unsigned  hold_cycles;
    longint unsigned  snap_steered[CLUSTERS];
    longint unsigned  snap_neighbor_steers;
    longint unsigned  snap_groups;
    longint unsigned  snap_hold_cycles;

    // partitions, grant history and predicted issue, indexed by cycle mod 8
    wiq_cluster_model part[CLUSTERS];
    wiq_group         arrival[8];
    uop_t             grant_uop[8][CLUSTERS][2];
    bit               grant_valid[8][CLUSTERS][2];
    bit               grant_live[8];

    // results of the last cycle
    bit               held_now;
    wiq_group         committed_now;
    int               group_count;

    function new(int entries);
      this.entries = entries;
      foreach (part[k])
        part[k] = new(k, entries);
      reset();
    endfunction

    function void reset();
      queue.delete();
      q0     = null;
      q1     = null;
      skid   = null;
      q2     = null;
      flush_cycles.delete();
      foreach (threshold[k]) threshold[k] = entries;
      foreach (map_cluster[r]) begin
        map_cluster[r] = 0;
        map_pending[r] = 1'b0;
        map_count[r]   = 0;
        map_tag[r]     = 0;
      end
      wb_last.delete();
      wb_older.delete();
      foreach (occupancy[k]) begin
        occupancy[k]      = 0;
        committed_last[k] = 0;
        steered[k]        = 0;
        snap_steered[k]   = 0;
      end
      neighbor_steers      = 0;
      groups               = 0;
      hold_cycles          = 0;
      snap_neighbor_steers = 0;
      snap_groups          = 0;
      snap_hold_cycles     = 0;
      foreach (part[k])
        part[k].reset();
      for (int i = 0; i < 8; i++) begin
        arrival[i]    = null;
        grant_live[i] = 1'b0;
        for (int k = 0; k < CLUSTERS; k++)
          for (int j = 0; j < 2; j++) begin
            grant_valid[i][k][j] = 1'b0;
            grant_uop[i][k][j]   = '0;
          end
      end
      held_now      = 1'b0;
      committed_now = null;
    endfunction

    function bit flushed(int c);
      foreach (flush_cycles[i])
        if (flush_cycles[i] == c)
          return 1'b1;
      return 1'b0;
    endfunction

    function int clamp(longint value);
      if (value < 6)
        return 6;
      if (value > entries)
        return entries;
      return int'(value);
    endfunction

    // Predicted issue of cycle n, from the grants of cycle n-3
    function void predicted_issue(int n, output bit valid[8], output uop_t uop[8]);
      int i;
      i = (n - 3) & 7;
      for (int k = 0; k < CLUSTERS; k++)
        for (int j = 0; j < 2; j++) begin
          valid[2*k+j] = grant_live[i] && grant_valid[i][k][j];
          uop[2*k+j]   = grant_uop[i][k][j];
        end
    endfunction

    // Occupancy seen by Q2 in cycle n, from the issue shown in cycle n
    function void take_issue(int n, int issued[CLUSTERS]);
      for (int k = 0; k < CLUSTERS; k++) begin
        if (flushed(n - 2))
          occupancy[k] = 0;
        else
          occupancy[k] = occupancy[k] + committed_last[k] - issued[k];
        committed_last[k] = 0;
      end
    endfunction

    function bit occupancy_bad();
      foreach (occupancy[k])
        if (occupancy[k] < 0)
          return 1'b1;
      return 1'b0;
    endfunction

    // Assignment of a group against the map and occupancy of this cycle
    function void steer(wiq_group g, output int count[CLUSTERS]);
      int       least;
      uop_t     uop[SLOTS];
      bit [5:0] valid;
      int       cluster[SLOTS];
      int       follow[SLOTS];
      bit [5:0] neighbor;
      bit       tie;

      valid = g.valid;
      foreach (uop[s]) uop[s] = g.uop[s];
      least = 0;
      for (int k = 1; k < CLUSTERS; k++)
        if (occupancy[k] < occupancy[least])
          least = k;
      tie = 1'b0;
      for (int k = least + 1; k < CLUSTERS; k++)
        if (occupancy[k] == occupancy[least])
          tie = 1'b1;
      foreach (count[k]) count[k] = 0;
      neighbor = '0;

      for (int s = 0; s < SLOTS; s++) begin
        bit follows;
        int target;
        cluster[s] = -1;
        follow[s]  = 0;
        if (!valid[s])
          continue;
        follows = 1'b0;
        target  = least;
        for (int j = 0; j < 2 && !follows; j++) begin
          int  r;
          int  producer;
          bit  pending;
          int  home;
          int  reads;
          if (!src_valid(uop[s], j))
            continue;
          r        = src_reg(uop[s], j);
          producer = -1;
          for (int p = 0; p < s; p++)
            if (valid[p] && dst_valid(uop[p]) && dst_reg(uop[p]) == r)
              producer = p;
          reads = 0;
          if (producer >= 0) begin
            pending = 1'b1;
            home    = cluster[producer];
            for (int q = producer + 1; q < s; q++)
              if (valid[q] && reads_reg(uop[q], r))
                reads++;
          end
          else begin
            pending = map_pending[r];
            home    = map_cluster[r];
            reads   = map_count[r];
            for (int q = 0; q < s; q++)
              if (valid[q] && reads_reg(uop[q], r))
                reads++;
          end
          if (pending) begin
            follows   = 1'b1;
            follow[s] = j + 1;
            if (reads == 0)
              target = home;
            else begin
              target      = (home + 1) % CLUSTERS;
              neighbor[s] = 1'b1;
            end
          end
        end
        cluster[s] = target;
        count[target]++;
      end

      foreach (cluster[s]) begin
        g.cluster[s] = cluster[s];
        g.follow[s]  = follow[s];
      end
      g.neighbor = neighbor;
      g.tie      = tie;
    endfunction

    // Grant tags broadcast; a grant without destination wakes nothing
    function void mark(ref bit compare[TAGS], input int i, input int k, input int j);
      if (grant_valid[i][k][j] && dst_valid(grant_uop[i][k][j]))
        compare[dst_tag(grant_uop[i][k][j])] = 1'b1;
    endfunction

    function void snapshot();
      foreach (steered[k]) snap_steered[k] = steered[k];
      snap_neighbor_steers = neighbor_steers;
      snap_groups          = groups;
      snap_hold_cycles     = hold_cycles;
    endfunction

    // Counter value at the start of cycle n-1 (snap) or the events of cycle n-1
    function longint unsigned counter(int address, bit events_only);
      longint unsigned now;
      longint unsigned earlier;
      if (address >= 4 && address <= 7) begin
        now    = steered[address-4];
        earlier = snap_steered[address-4];
      end
      else if (address == 8) begin
        now    = neighbor_steers;
        earlier = snap_neighbor_steers;
      end
      else if (address == 9) begin
        now    = groups;
        earlier = snap_groups;
      end
      else begin
        now    = hold_cycles;
        earlier = snap_hold_cycles;
      end
      return events_only ? now - earlier : earlier;
    endfunction

    function void clear_counter(int address);
      longint unsigned events;
      events = counter(address, 1'b1);
      if (address >= 4 && address <= 7) begin
        steered[address-4]      = events;
        snap_steered[address-4] = 0;
      end
      else if (address == 8) begin
        neighbor_steers      = events;
        snap_neighbor_steers = 0;
      end
      else if (address == 9) begin
        groups      = events;
        snap_groups = 0;
      end
      else if (address == 10) begin
        hold_cycles      = events;
        snap_hold_cycles = 0;
      end
    endfunction

    // One clock cycle n. take_issue(n) must have been called first.
    function void cycle(int n, wiq_group transfer, int wb_tags[$], bit flush);
      int        count[CLUSTERS];
      bit        hold;
      bit        stall;
      bit        commit;
      bit        suppress;
      bit        q1_used;
      uop_t      new_uop[CLUSTERS][2];
      bit        new_valid[CLUSTERS][2];
      wiq_group  read_group;
      int        slot;

      snapshot();
      suppress      = flushed(n - 1);
      held_now      = 1'b0;
      committed_now = null;

      // Q2 assignment and hold
      hold   = 1'b0;
      commit = 1'b0;
      if (q2 != null && !suppress) begin
        if (q2.q2_first < 0)
          q2.q2_first = n;
        steer(q2, count);
        foreach (count[k])
          if (occupancy[k] + count[k] > threshold[k])
            hold = 1'b1;
        commit = !hold;
      end
      held_now = hold;
      if (hold) begin
        hold_cycles++;
        q2.hold_count++;
      end

      // partitions at P0..P4
      slot = n & 7;
      for (int k = 0; k < CLUSTERS; k++) begin
        bit   compare[TAGS];
        uop_t grant[2];
        bit   valid[2];
        int   left;
        left = (k + CLUSTERS - 1) % CLUSTERS;
        foreach (compare[t]) compare[t] = 1'b0;
        for (int j = 0; j < 2; j++) begin
          mark(compare, (n - 1) & 7, k, j);
          mark(compare, (n - 2) & 7, left, j);
          mark(compare, (n - 3) & 7, (k + 1) % CLUSTERS, j);
          mark(compare, (n - 3) & 7, (k + 2) % CLUSTERS, j);
        end
        part[k].cycle(compare, arrival[(n - 2) & 7], grant, valid);
        for (int j = 0; j < 2; j++) begin
          new_uop[k][j]   = grant[j];
          new_valid[k][j] = valid[j];
        end
      end
      for (int k = 0; k < CLUSTERS; k++)
        for (int j = 0; j < 2; j++) begin
          grant_uop[slot][k][j]   = new_uop[k][j];
          grant_valid[slot][k][j] = new_valid[k][j];
        end
      grant_live[slot] = 1'b1;
      arrival[(n - 2) & 7] = null;

      // partitions empty at the end of f+2 and drop grants of f to f+2
      if (flushed(n - 2)) begin
        foreach (part[k])
          part[k].reset();
        grant_live[n & 7]       = 1'b0;
        grant_live[(n - 1) & 7] = 1'b0;
        grant_live[(n - 2) & 7] = 1'b0;
        for (int i = 0; i < 8; i++)
          arrival[i] = null;
      end

      // map: writeback of two cycles ago, then the commit
      foreach (wb_older[w])
        foreach (map_tag[r])
          if (map_tag[r] == wb_older[w])
            map_pending[r] = 1'b0;
      if (suppress)
        foreach (map_pending[r]) begin
          map_pending[r] = 1'b0;
          map_count[r]   = 0;
        end
      if (commit) begin
        for (int s = 0; s < SLOTS; s++) begin
          uop_t u;
          if (!q2.valid[s])
            continue;
          u = q2.uop[s];
          for (int j = 0; j < 2; j++)
            if (src_valid(u, j) && map_count[src_reg(u, j)] < 3 && !(j == 1 && src_valid(u, 0) && src_reg(u, 0) == src_reg(u, 1)))
              map_count[src_reg(u, j)]++;
          if (dst_valid(u)) begin
            int r = dst_reg(u);
            map_cluster[r] = q2.cluster[s];
            map_pending[r] = 1'b1;
            map_count[r]   = 0;
            map_tag[r]     = dst_tag(u);
          end
        end
        foreach (count[k]) begin
          committed_last[k] = count[k];
          steered[k]       += count[k];
        end
        for (int s = 0; s < SLOTS; s++)
          if (q2.neighbor[s])
            neighbor_steers++;
        q2.commit_cycle = n;
        committed_now   = q2;
        arrival[n & 7]  = q2;
      end
      wb_older = wb_last;
      wb_last  = wb_tags;

      // pipeline registers; read, Q0 and Q1 stall while the skid register holds a group
      stall   = skid != null;
      q1_used = 1'b0;
      if (q2 == null || commit) begin
        if (skid != null) begin
          q2   = skid;
          skid = null;
        end
        else begin
          q2      = q1;
          q1_used = 1'b1;
        end
      end
      if (!stall) begin
        if (!q1_used && q1 != null)
          skid = q1;
        q1         = q0;
        read_group = null;
        if (queue.size() > 0 && queue[0].xfer_cycle <= n - 2)
          read_group = queue.pop_front();
        q0 = read_group;
      end

      // flush reaches the top at the end of f+1
      if (suppress) begin
        queue.delete();
        q0     = null;
        q1     = null;
        skid   = null;
        q2     = null;
        end

      // input
      if (transfer != null) begin
        groups++;
        if (!flush) begin
          transfer.xfer_cycle = n;
          queue.push_back(transfer);
        end
      end
      if (flush)
        flush_cycles.push_back(n);
      while (flush_cycles.size() > 0 && flush_cycles[0] < n - 4)
        void'(flush_cycles.pop_front());
    endfunction

    // Groups held by the input register and the queue at the start of cycle n
    function int queue_held();
      return queue.size();
    endfunction

    function bit idle();
      if (queue.size() > 0 || q0 != null || q1 != null || skid != null || q2 != null)
        return 1'b0;
      foreach (part[k])
        if (part[k].held() > 0)
          return 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (arrival[i] != null)
          return 1'b0;
        if (grant_live[i])
          for (int k = 0; k < CLUSTERS; k++)
            if (grant_valid[i][k][0] || grant_valid[i][k][1])
              return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

endpackage
