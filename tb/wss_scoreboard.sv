`timescale 1ns/1ps

module wss_scoreboard (
  input logic          core_clk,
  input logic          core_rst_n,
  input logic [63:0]   cls_desc_data,
  input logic          cls_desc_valid,
  input logic          cls_desc_ready,
  input logic [2047:0] pp_desc_data,
  input logic [31:0]   pp_desc_valid,
  input logic [31:0]   pp_desc_ready,
  input logic [1535:0] pp_cpl_data,
  input logic [31:0]   pp_cpl_valid,
  input logic [31:0]   pp_cpl_ready,
  input logic [527:0]  egr_data,
  input logic [7:0]    egr_valid,
  input logic [7:0]    egr_ready
);

  localparam int IDS = 1 << 18;
  localparam int FLOWS = 2048;
  localparam int CLUSTERS = 8;
  localparam int PROCESSORS = 32;
  // the synchronized reset reaches the port registers through two synchronizer
  // stages and two carrying registers, so ports are judged from the eighth cycle
  localparam int RESET_ACT = 8;
  localparam int SWEEP_LIMIT = 160;
  localparam longint RETIRE_BOUND = 2048;
  localparam int SERVICE_BOUND = 1024;
  localparam int TRACKING = 8;

  localparam byte NONE = 0;
  localparam byte ACCEPTED = 1;
  localparam byte PRESENTED = 2;
  localparam byte COMPLETED = 3;
  localparam byte RETIRED = 4;
  localparam byte DROPPED = 5;

  logic [63:0] desc_of [IDS];
  byte state_of [IDS];
  byte port_of [IDS];
  int unsigned next_of [IDS];
  int unsigned flow_head [FLOWS];
  int unsigned flow_tail [FLOWS];
  int unsigned flow_busy [FLOWS];
  int unsigned flow_done [FLOWS];
  byte flow_owner [FLOWS];
  logic [9:0] flow_seq [FLOWS];
  longint unsigned head_mark [FLOWS];
  longint unsigned mark_of [int unsigned];
  int unsigned deadline_of [int unsigned];
  int unsigned egress_words [CLUSTERS];
  int unsigned class_queue [CLUSTERS * 4][$];
  int unsigned starved [CLUSTERS * 4];
  int unsigned served_seen [CLUSTERS * 4];
  int unsigned port_outstanding [PROCESSORS];

  // counts since the last core reset
  int unsigned accepted;
  int unsigned retired;
  int unsigned accepted_for [CLUSTERS];
  int unsigned presented_on [CLUSTERS];
  int unsigned presented_for [CLUSTERS];
  int unsigned stolen_on [CLUSTERS];
  int unsigned sent_away [CLUSTERS];
  int unsigned retired_on [CLUSTERS];
  int unsigned strays_on [CLUSTERS];
  int unsigned class_presented [CLUSTERS][4];
  int unsigned class_presented_for [CLUSTERS][4];
  int unsigned class_stolen_for [CLUSTERS][4];
  longint unsigned last_presented [CLUSTERS];
  longint unsigned longest_gap [CLUSTERS];
  int unsigned resets;
  int unsigned intake_stalls;
  int unsigned early_moves;

  int cluster_count;
  longint unsigned cycle;
  longint unsigned ready_cycles;
  int unsigned max_id;
  int unsigned reset_cycles;
  int unsigned since_release;
  bit armed;
  bit sweep_pending;
  bit intake_seen;
  bit ready_seen;
  logic [31:0] cpl_ready_seen;
  bit desc_hold [PROCESSORS];
  logic [63:0] desc_held [PROCESSORS];
  bit egr_hold [CLUSTERS];
  logic [65:0] egr_held [CLUSTERS];
  int unsigned errors;
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    errors = 0;
    cluster_count = CLUSTERS;
    cycle = 0;
    ready_cycles = 0;
    max_id = 0;
    reset_cycles = 0;
    since_release = 0;
    armed = 1'b0;
    sweep_pending = 1'b0;
    intake_seen = 1'b0;
    ready_seen = 1'b0;
    cpl_ready_seen = '0;
    resets = 0;
    intake_stalls = 0;
    early_moves = 0;
    for (int i = 0; i < IDS; i++) begin
      desc_of[i] = '0;
      state_of[i] = NONE;
      port_of[i] = 0;
      next_of[i] = 0;
    end
    clear_epoch();
  end

  function automatic void fail(input string what);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns %s scoreboard: %s", $realtime, test_name, what);
  endfunction

  function automatic void clear_epoch();
    for (int f = 0; f < FLOWS; f++) begin
      flow_head[f] = 0;
      flow_tail[f] = 0;
      flow_busy[f] = 0;
      flow_done[f] = 0;
      flow_owner[f] = 0;
      flow_seq[f] = '0;
      head_mark[f] = 0;
    end
    mark_of.delete();
    deadline_of.delete();
    accepted = 0;
    retired = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      accepted_for[c] = 0;
      presented_on[c] = 0;
      presented_for[c] = 0;
      stolen_on[c] = 0;
      sent_away[c] = 0;
      retired_on[c] = 0;
      strays_on[c] = 0;
      egress_words[c] = 0;
      last_presented[c] = 0;
      longest_gap[c] = 0;
      for (int k = 0; k < 4; k++) begin
        class_presented[c][k] = 0;
        class_presented_for[c][k] = 0;
        class_stolen_for[c][k] = 0;
      end
    end
    for (int p = 0; p < PROCESSORS; p++) begin
      desc_hold[p] = 1'b0;
      port_outstanding[p] = 0;
    end
    for (int c = 0; c < CLUSTERS; c++)
      egr_hold[c] = 1'b0;
    for (int q = 0; q < CLUSTERS * 4; q++) begin
      class_queue[q].delete();
      starved[q] = 0;
      served_seen[q] = 0;
    end
  endfunction

  // a core reset drops every queued and in-flight descriptor
  function automatic void drop_all();
    for (int unsigned id = 1; id <= max_id; id++) begin
      if (state_of[id] == ACCEPTED || state_of[id] == PRESENTED || state_of[id] == COMPLETED)
        state_of[id] = DROPPED;
    end
    clear_epoch();
    resets++;
  endfunction

  function automatic int unsigned outstanding();
    return accepted - retired;
  endfunction

  function automatic void restart_gaps();
    for (int c = 0; c < cluster_count; c++) begin
      last_presented[c] = cycle;
      longest_gap[c] = 0;
    end
  endfunction

  function automatic string state_name(input byte state);
    case (state)
      NONE: return "unknown";
      ACCEPTED: return "queued";
      PRESENTED: return "presented";
      COMPLETED: return "completed";
      RETIRED: return "retired";
      default: return "dropped by a core reset";
    endcase
  endfunction

  function automatic void report_stuck(input int unsigned limit);
    int unsigned shown;
    shown = 0;
    for (int f = 0; f < FLOWS && shown < limit; f++) begin
      if (flow_head[f] != 0) begin
        int unsigned id;
        id = flow_head[f];
        $display("  flow %03h: oldest id %0d is %s (port %0d), %0d presented and not retired on cluster %0d",
                 f, id, state_name(state_of[id]), port_of[id], flow_busy[f], flow_owner[f]);
        shown++;
      end
    end
  endfunction

  function automatic void unlink(input int unsigned flow, input int unsigned id);
    int unsigned previous;
    int unsigned current;
    previous = 0;
    current = flow_head[flow];
    while (current != 0 && current != id) begin
      previous = current;
      current = next_of[current];
    end
    if (current == 0)
      return;
    if (previous == 0)
      flow_head[flow] = next_of[id];
    else
      next_of[previous] = next_of[id];
    if (flow_tail[flow] == id)
      flow_tail[flow] = previous;
  endfunction

  function automatic void take_intake(input logic [63:0] descriptor);
    int unsigned id;
    int unsigned flow;
    id = descriptor[36:13];
    flow = descriptor[10:0];
    if (id == 0 || id >= IDS) begin
      fail($sformatf("intake accepted descriptor %016h with an id out of range", descriptor));
      return;
    end
    if (state_of[id] != NONE) begin
      fail($sformatf("intake accepted id %0d twice", id));
      return;
    end
    desc_of[id] = descriptor;
    state_of[id] = ACCEPTED;
    next_of[id] = 0;
    if (flow_head[flow] == 0)
      flow_head[flow] = id;
    else
      next_of[flow_tail[flow]] = id;
    flow_tail[flow] = id;
    if (id > max_id)
      max_id = id;
    accepted++;
    accepted_for[flow % CLUSTERS]++;
    class_queue[(flow % CLUSTERS) * 4 + descriptor[12:11]].push_back(id);
  endfunction

  // a flow moves to another cluster only when its earlier work has retired, which puts
  // every such descriptor among the next two words of its home's egress port
  function automatic void check_moved(input int unsigned flow, input int cluster, input int unsigned id);
    int unsigned earlier;
    int unsigned home;
    home = flow % CLUSTERS;
    earlier = flow_head[flow];
    while (earlier != 0) begin
      if (state_of[earlier] == PRESENTED) begin
        fail($sformatf("ownership: flow %03h presented on cluster %0d (id %0d) while id %0d has not completed on cluster %0d",
                       flow, cluster, id, earlier, port_of[earlier] / 4));
      end else if (state_of[earlier] == COMPLETED) begin
        if (!deadline_of.exists(earlier) || deadline_of[earlier] > egress_words[home] + 2)
          deadline_of[earlier] = egress_words[home] + 2;
        early_moves++;
      end
      earlier = next_of[earlier];
    end
  endfunction

  function automatic void check_deadlines(input int unsigned home);
    foreach (deadline_of[id]) begin
      if (state_of[id] == RETIRED || state_of[id] == DROPPED) begin
        deadline_of.delete(id);
      end else if (desc_of[id][2:0] == home && egress_words[home] >= deadline_of[id]) begin
        fail($sformatf("ownership: id %0d of flow %03h was not among the next two words of egress %0d when its flow moved to another cluster",
                       id, desc_of[id][10:0], home));
        deadline_of.delete(id);
      end
    end
  endfunction

  function automatic void take_presented(input int p, input logic [63:0] descriptor);
    int unsigned id;
    int unsigned flow;
    int cluster;
    id = descriptor[36:13];
    flow = descriptor[10:0];
    cluster = p / 4;
    if (id == 0 || id >= IDS || state_of[id] != ACCEPTED) begin
      fail($sformatf("processor %0d was presented id %0d (%016h), which is %s",
                     p, id, descriptor, (id == 0 || id >= IDS) ? "out of range" : state_name(state_of[id])));
      return;
    end
    if (descriptor != desc_of[id])
      fail($sformatf("processor %0d got %016h for id %0d, intake took %016h", p, descriptor, id, desc_of[id]));
    if (flow_busy[flow] != 0 && flow_owner[flow] != cluster)
      check_moved(flow, cluster, id);
    flow_owner[flow] = cluster;
    flow_busy[flow]++;
    state_of[id] = PRESENTED;
    port_of[id] = p;
    port_outstanding[p]++;
    presented_on[cluster]++;
    presented_for[flow % CLUSTERS]++;
    class_presented[cluster][descriptor[12:11]]++;
    class_presented_for[flow % CLUSTERS][descriptor[12:11]]++;
    if (flow % CLUSTERS != cluster) begin
      stolen_on[cluster]++;
      sent_away[flow % CLUSTERS]++;
      class_stolen_for[flow % CLUSTERS][descriptor[12:11]]++;
    end
    if (cycle - last_presented[cluster] > longest_gap[cluster])
      longest_gap[cluster] = cycle - last_presented[cluster];
    last_presented[cluster] = cycle;
  endfunction

  function automatic void take_completion(input int p, input logic [47:0] data);
    int unsigned id;
    id = data[36:13];
    if (id == 0) begin
      strays_on[p / 4]++;
      return;
    end
    if (id >= IDS || state_of[id] != PRESENTED || port_of[id] != p) begin
      fail($sformatf("processor %0d returned a completion for id %0d that it does not hold", p, id));
      return;
    end
    state_of[id] = COMPLETED;
    port_outstanding[p]--;
    flow_done[desc_of[id][10:0]]++;
    mark_of[id] = ready_cycles;
  endfunction

  function automatic void take_egress(input int cluster, input logic [65:0] word);
    int unsigned id;
    int unsigned flow;
    logic [63:0] descriptor;
    id = word[36:13];
    if (id == 0 || id >= IDS || state_of[id] != COMPLETED) begin
      fail($sformatf("egress %0d gave word %017h for id %0d, which is %s", cluster, word, id,
                     (id == 0 || id >= IDS) ? "out of range" : state_name(state_of[id])));
      return;
    end
    descriptor = desc_of[id];
    flow = descriptor[10:0];
    if (word[47:0] != descriptor[47:0])
      fail($sformatf("egress %0d completion %012h for id %0d, expected %012h", cluster, word[47:0], id, descriptor[47:0]));
    if (flow % CLUSTERS != cluster)
      fail($sformatf("egress %0d retired id %0d of home %0d", cluster, id, flow % CLUSTERS));
    if (word[55:48] != descriptor[10:3])
      fail($sformatf("egress %0d bucket %02h for id %0d, expected %02h", cluster, word[55:48], id, descriptor[10:3]));
    if (word[65:56] != flow_seq[flow])
      fail($sformatf("egress %0d sequence %0d for id %0d of flow %03h, expected %0d",
                     cluster, word[65:56], id, flow, flow_seq[flow]));
    flow_seq[flow] = flow_seq[flow] + 10'd1;
    if (flow_head[flow] != id)
      fail($sformatf("order: flow %03h retired id %0d before id %0d", flow, id, flow_head[flow]));
    unlink(flow, id);
    flow_busy[flow]--;
    flow_done[flow]--;
    state_of[id] = RETIRED;
    mark_of.delete(id);
    head_mark[flow] = ready_cycles;
    retired++;
    retired_on[cluster]++;
    egress_words[cluster]++;
    if (deadline_of.num() != 0)
      check_deadlines(cluster);
  endfunction

  // a completion at the head of its flow must leave while the egress ports run
  function automatic void check_retire_progress();
    foreach (mark_of[id]) begin
      int unsigned flow;
      longint unsigned since;
      flow = desc_of[id][10:0];
      if (flow_head[flow] == id) begin
        since = (mark_of[id] > head_mark[flow]) ? mark_of[id] : head_mark[flow];
        if (ready_cycles - since > RETIRE_BOUND) begin
          fail($sformatf("id %0d of flow %03h completed at port %0d but has not left egress in %0d cycles",
                         id, flow, port_of[id], RETIRE_BOUND));
          mark_of[id] = ready_cycles;
        end
      end
    end
  endfunction

  // a class queue whose oldest descriptor has no work in flight elsewhere is served within a
  // bound, counted over cycles in which its home can dispatch and no lower class waits
  function automatic void check_class_service(input int unsigned step);
    for (int home = 0; home < CLUSTERS; home++) begin
      bit can_dispatch;
      bit lower_waits;
      can_dispatch = 1'b0;
      for (int k = 0; k < 4; k++)
        if (pp_desc_ready[4 * home + k] && port_outstanding[4 * home + k] < TRACKING)
          can_dispatch = 1'b1;
      lower_waits = 1'b0;
      for (int k = 0; k < 4; k++) begin
        int q;
        int unsigned oldest;
        q = home * 4 + k;
        while (class_queue[q].size() > 0 && state_of[class_queue[q][0]] != ACCEPTED)
          void'(class_queue[q].pop_front());
        if (class_presented_for[home][k] != served_seen[q] || class_queue[q].size() == 0) begin
          served_seen[q] = class_presented_for[home][k];
          starved[q] = 0;
        end else begin
          oldest = class_queue[q][0];
          if (!can_dispatch || egr_ready != '1 || lower_waits
              || (flow_busy[desc_of[oldest][10:0]] != 0 && flow_owner[desc_of[oldest][10:0]] != home)) begin
            starved[q] = 0;
          end else begin
            starved[q] += step;
            if (starved[q] > SERVICE_BOUND) begin
              fail($sformatf("class %0d of cluster %0d was not served for %0d cycles, oldest id %0d of flow %03h has nothing in flight elsewhere",
                             k, home, starved[q], oldest, desc_of[oldest][10:0]));
              starved[q] = 0;
            end
          end
        end
        if (class_queue[q].size() > 0)
          lower_waits = 1'b1;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      if (reset_cycles == 0)
        drop_all();
      reset_cycles++;
      if (reset_cycles >= RESET_ACT) begin
        armed = 1'b1;
        if (cls_desc_ready)
          fail("cls_desc_ready is high during a core reset");
        if (pp_desc_valid != '0)
          fail($sformatf("pp_desc_valid is %08h during a core reset", pp_desc_valid));
        if (pp_cpl_ready != '0)
          fail($sformatf("pp_cpl_ready is %08h during a core reset", pp_cpl_ready));
        if (egr_valid != '0)
          fail($sformatf("egr_valid is %02h during a core reset", egr_valid));
      end
      sweep_pending = 1'b1;
      since_release = 0;
      intake_seen = 1'b0;
      ready_seen = 1'b0;
      cpl_ready_seen = '0;
    end else begin
      reset_cycles = 0;
      if (armed) begin
        if (egr_ready == 8'hFF)
          ready_cycles++;

        // initialization sweep
        if (sweep_pending) begin
          since_release++;
          if (cls_desc_ready)
            ready_seen = 1'b1;
          cpl_ready_seen |= pp_cpl_ready;
          if (since_release > SWEEP_LIMIT) begin
            if (!ready_seen)
              fail($sformatf("cls_desc_ready stayed low for %0d cycles after core_rst_n rose", SWEEP_LIMIT));
            if (cpl_ready_seen != '1)
              fail($sformatf("pp_cpl_ready %08h stayed low for %0d cycles after core_rst_n rose", ~cpl_ready_seen, SWEEP_LIMIT));
            sweep_pending = 1'b0;
          end
        end
        if (resets > 0 && !intake_seen && (pp_desc_valid != '0 || egr_valid != '0))
          fail($sformatf("after a core reset, pp_desc_valid %08h or egr_valid %02h rose before any descriptor was accepted",
                         pp_desc_valid, egr_valid));

        // valid held and data stable until ready
        for (int p = 0; p < PROCESSORS; p++) begin
          if (desc_hold[p] && (!pp_desc_valid[p] || pp_desc_data[64*p +: 64] != desc_held[p]))
            fail($sformatf("processor %0d: descriptor withdrawn or changed before pp_desc_ready", p));
          desc_hold[p] = pp_desc_valid[p] && !pp_desc_ready[p];
          desc_held[p] = pp_desc_data[64*p +: 64];
        end
        for (int c = 0; c < CLUSTERS; c++) begin
          if (egr_hold[c] && (!egr_valid[c] || egr_data[66*c +: 66] != egr_held[c]))
            fail($sformatf("egress %0d: word withdrawn or changed before egr_ready", c));
          egr_hold[c] = egr_valid[c] && !egr_ready[c];
          egr_held[c] = egr_data[66*c +: 66];
        end

        // transfers
        if (cls_desc_valid && !cls_desc_ready && !sweep_pending)
          intake_stalls++;
        if (cls_desc_valid && cls_desc_ready) begin
          intake_seen = 1'b1;
          take_intake(cls_desc_data);
        end
        if ((pp_desc_valid & pp_desc_ready) != '0) begin
          for (int p = 0; p < PROCESSORS; p++)
            if (pp_desc_valid[p] && pp_desc_ready[p])
              take_presented(p, pp_desc_data[64*p +: 64]);
        end
        if ((pp_cpl_valid & pp_cpl_ready) != '0) begin
          for (int p = 0; p < PROCESSORS; p++)
            if (pp_cpl_valid[p] && pp_cpl_ready[p])
              take_completion(p, pp_cpl_data[48*p +: 48]);
        end
        if ((egr_valid & egr_ready) != '0) begin
          for (int c = 0; c < CLUSTERS; c++)
            if (egr_valid[c] && egr_ready[c])
              take_egress(c, egr_data[66*c +: 66]);
        end
        if (cycle % 256 == 0)
          check_retire_progress();
        if (cycle % 16 == 0)
          check_class_service(16);
      end
    end
  end

endmodule
