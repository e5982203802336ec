// ============================================================================
// iwq_part_false_match_tb.sv    Partition under steady false partial-tag matches
// ============================================================================

module iwq_part_false_match_tb;

    // ------------------------------------------------------------------------
    // Sizes and timing
    // ------------------------------------------------------------------------

    localparam int  DEPTH         = 96;
    localparam int  LINES         = 6;
    localparam int  REQ_BUFFER    = 4;
    localparam int  GRANT_DELAY   = 2;
    localparam int  CREDIT_DELAY  = 2;
    localparam int  GO_DELAY      = 2;
    localparam int  COMMIT_DELAY  = 3;
    localparam int  SNOOP_DELAY   = 4;
    localparam int  DECISION_LEAD = 2;
    localparam int  DRAIN_CYCLES  = 600;
    localparam int  WATCHDOG      = 20000;
    localparam real PERIOD_NS     = 1.1765;

    // Once a line is the oldest of the port, one round delivers it even if a
    // snoop has just taken it. The replay request is on req_* 4 cycles after
    // the decision edge (specification, section 4.6), the grant follows
    // GRANT_DELAY cycles later and is applied 2 cycles after that (section
    // 4.4), the line enters the window within 3 cycles (section 4.7), cmt_avail
    // becomes cmt_go in GO_DELAY cycles as in the top's pair arbiter, and the
    // line is on cmt_* 3 cycles after cmt_go (interface, section 9). Each of
    // the six lines is allowed two rounds, the second for a match decided
    // before its record has been read, and the first request is due within 8
    // cycles of the offer.
    localparam int ROUND_CYCLES = 4 + GRANT_DELAY + 2 + 3 + GO_DELAY + COMMIT_DELAY;
    localparam int FIRST_SLACK  = 8;
    localparam int BOUND        = FIRST_SLACK + 2 * LINES * ROUND_CYCLES;

    // ------------------------------------------------------------------------
    // Clock and pins
    // ------------------------------------------------------------------------

    logic         core_clk    = 1'b0;
    logic         core_rst_n  = 1'b0;
    logic         scan_en     = 1'b0;
    logic [3:0]   scan_in     = '0;
    logic [3:0]   scan_out;
    logic         cfg_port_en = 1'b1;

    logic         rp_valid    = 1'b0;
    logic         rp_ready;
    logic [63:0]  rp_hdr      = '0;
    logic [511:0] rp_data     = '0;
    logic [63:0]  rp_be       = '0;

    logic         req_valid;
    logic [45:0]  req_addr;
    logic [7:0]   req_tag;
    logic         req_credit  = 1'b0;
    logic         gnt_valid   = 1'b0;
    logic [7:0]   gnt_tag     = '0;

    logic         snp_valid   = 1'b0;
    logic [45:0]  snp_addr    = '0;
    logic         srsp_valid;
    logic         srsp_hit;
    logic         srsp_ahead;

    logic         cmt_avail;
    logic         cmt_go      = 1'b0;
    logic         cmt_valid;
    logic [63:0]  cmt_hdr;
    logic [511:0] cmt_data;
    logic [63:0]  cmt_be;

    logic [31:0]  sts_commits;
    logic [31:0]  sts_replays;
    logic [31:0]  sts_snoop_hits;
    logic [7:0]   sts_occupancy;

    always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

    iwq_part #(
        .DEPTH (DEPTH)
    ) dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .cfg_port_en    (cfg_port_en),
        .rp_valid       (rp_valid),
        .rp_ready       (rp_ready),
        .rp_hdr         (rp_hdr),
        .rp_data        (rp_data),
        .rp_be          (rp_be),
        .req_valid      (req_valid),
        .req_addr       (req_addr),
        .req_tag        (req_tag),
        .req_credit     (req_credit),
        .gnt_valid      (gnt_valid),
        .gnt_tag        (gnt_tag),
        .snp_valid      (snp_valid),
        .snp_addr       (snp_addr),
        .srsp_valid     (srsp_valid),
        .srsp_hit       (srsp_hit),
        .srsp_ahead     (srsp_ahead),
        .cmt_avail      (cmt_avail),
        .cmt_go         (cmt_go),
        .cmt_valid      (cmt_valid),
        .cmt_hdr        (cmt_hdr),
        .cmt_data       (cmt_data),
        .cmt_be         (cmt_be),
        .sts_commits    (sts_commits),
        .sts_replays    (sts_replays),
        .sts_snoop_hits (sts_snoop_hits),
        .sts_occupancy  (sts_occupancy)
    );

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    typedef struct {
        logic [45:0]  addr;
        logic [63:0]  hdr;
        logic [511:0] data;
        logic [63:0]  be;
        int           requests;
        int           last_gen;
        int           grant_cycle;
        int           replays;
    } line_t;

    typedef struct {
        int          at;
        logic [7:0]  tag;
    } grant_t;

    typedef struct {
        int          sent;
        logic [45:0] addr;
    } snoop_t;

    int          cycle  = 0;
    int          errors = 0;
    int          release_cycle;
    event        tick;

    line_t       lines      [int];
    int          offered;
    int          accepted;
    int          delivered;
    int          index_line [DEPTH];
    int          owed       [DEPTH];

    grant_t      grants     [$];
    int          credits    [$];
    int          avails     [$];
    int          commits    [$];
    snoop_t      snoops     [$];
    int          responses  [$];
    int          snoop_plan [$];
    logic [45:0] plan_addr  [$];

    int          replays_total;
    int          hits_total;

    function automatic void fail(string message);
        errors++;
        $error("cycle %0d: %s", cycle, message);
    endfunction

    // ------------------------------------------------------------------------
    // Lines
    // ------------------------------------------------------------------------

    // Bit 45 is 0 in every line and 1 in every snoop, so no snoop names a line.
    function automatic logic [45:0] line_addr(int serial, logic [11:0] ptag);
        return {1'b0, 1'b1, 12'(serial), 20'(serial * 32'h9E37), ptag};
    endfunction

    function automatic logic [45:0] snoop_addr(int serial, logic [11:0] ptag);
        return {1'b1, 1'b0, 12'(serial), 20'(serial * 32'h7F4B), ptag};
    endfunction

    function automatic void add_line(int serial, logic [11:0] ptag);
        line_t line;
        line.addr = line_addr(serial, ptag);
        line.hdr  = {18'(serial * 32'h2D), line.addr};
        for (int word = 0; word < 16; word++) line.data[32*word +: 32] = 32'(serial * 32'h0101_0001 + word * 32'h3C5);
        line.be          = {32'(serial * 32'h1357_9BDF), ~32'(serial)};
        line.requests    = 0;
        line.last_gen    = -1;
        line.grant_cycle = -1;
        line.replays     = 0;
        lines[offered]   = line;
        offered++;
    endfunction

    // ------------------------------------------------------------------------
    // Outputs of the cycle
    // ------------------------------------------------------------------------

    function automatic int snoops_between(logic [11:0] ptag, int first, int last);
        int count;
        count = 0;
        foreach (snoops[i]) begin
            if (snoops[i].sent >= first && snoops[i].sent <= last && snoops[i].addr[11:0] == ptag) count++;
        end
        return count;
    endfunction

    // A replay must follow a snoop of the line's partial tag that was on
    // snp_* no earlier than the line's last grant and decided before the
    // replay request, so each false match pays for at most one replay.
    function automatic void take_request();
        int index;
        int k;
        int gen;
        index = int'(req_tag[7:1]);
        gen   = int'(req_tag[0]);
        k     = index_line[index];
        credits.push_back(cycle + CREDIT_DELAY);
        if (k < 0 || k < delivered || k >= accepted) begin
            fail($sformatf("request for entry %0d, which holds no line", index));
            return;
        end
        if (owed[index]) fail($sformatf("entry %0d sent a request while a grant is owed to it", index));
        if (req_addr !== lines[k].addr) fail($sformatf("entry %0d requested %h, expected %h", index, req_addr, lines[k].addr));
        if (lines[k].last_gen >= 0 && gen == lines[k].last_gen) fail($sformatf("entry %0d kept generation bit %0d", index, gen));
        if (lines[k].requests > 0) begin
            lines[k].replays++;
            replays_total++;
            if (lines[k].grant_cycle < 0) begin
                fail($sformatf("line %0d replayed before any grant", k));
            end else if (snoops_between(lines[k].addr[11:0], lines[k].grant_cycle, cycle - DECISION_LEAD - 1) == 0) begin
                fail($sformatf("line %0d replayed in cycle %0d with no snoop of tag %h since its grant in cycle %0d",
                               k, cycle, lines[k].addr[11:0], lines[k].grant_cycle));
            end
        end
        lines[k].requests++;
        lines[k].last_gen = gen;
        owed[index] = 1;
        grants.push_back('{at: cycle + GRANT_DELAY, tag: req_tag});
    endfunction

    // A hit needs a held line of the snooped tag whose grant was applied by
    // the decision edge; ahead needs the snooped line itself, which no port
    // line ever is.
    function automatic void take_response();
        bit owner;
        if (responses.size() == 0) begin
            fail("snoop response with no snoop outstanding");
            return;
        end
        if (responses[0] != cycle) fail($sformatf("snoop response in cycle %0d, expected %0d", cycle, responses[0]));
        void'(responses.pop_front());
        if (srsp_ahead === 1'b1) fail("srsp_ahead set for a line that the port never held");
        if (srsp_hit === 1'b1) begin
            hits_total++;
            owner = 0;
            for (int k = delivered; k < accepted; k++) begin
                if (lines[k].grant_cycle >= 0 && lines[k].grant_cycle <= cycle - SNOOP_DELAY) owner = 1;
            end
            if (!owner) fail("srsp_hit with no held line granted before the snoop");
        end
    endfunction

    function automatic void take_commit();
        line_t line;
        if (commits.size() == 0 || commits[0] != cycle) begin
            fail("cmt_valid with no cmt_go three cycles before");
            return;
        end
        void'(commits.pop_front());
        if (delivered >= accepted) begin
            fail("commit with no line held");
            return;
        end
        line = lines[delivered];
        if (cmt_hdr !== line.hdr || cmt_data !== line.data || cmt_be !== line.be) begin
            fail($sformatf("commit of line %0d differs from the line sent (header %h, expected %h)", delivered, cmt_hdr,
                           line.hdr));
        end
        if (line.grant_cycle < 0 || owed[delivered % DEPTH]) fail($sformatf("line %0d committed without its grant", delivered));
        delivered++;
    endfunction

    // ------------------------------------------------------------------------
    // One cycle
    // ------------------------------------------------------------------------

    // Outputs of the cycle are read at the falling edge, then the inputs of
    // the same cycle are driven.
    function automatic void run_cycle();
        int index;

        // partition outputs
        if (req_valid === 1'b1) take_request();
        if (srsp_valid === 1'b1) take_response();
        if (cmt_avail === 1'b1) avails.push_back(cycle);
        if (cmt_valid === 1'b1) take_commit();
        if (commits.size() != 0 && commits[0] < cycle) begin
            fail($sformatf("no commit in cycle %0d for the cmt_go three cycles before", commits[0]));
            void'(commits.pop_front());
        end
        if (responses.size() != 0 && responses[0] < cycle) begin
            fail($sformatf("no snoop response in cycle %0d", responses[0]));
            void'(responses.pop_front());
        end

        // grants
        gnt_valid = 1'b0;
        if (grants.size() != 0 && grants[0].at <= cycle) begin
            gnt_valid = 1'b1;
            gnt_tag   = grants[0].tag;
            index     = int'(grants[0].tag[7:1]);
            owed[index] = 0;
            if (index_line[index] >= 0) lines[index_line[index]].grant_cycle = cycle;
            if (grants[0].at != cycle) fail("bench sent a grant late");
            void'(grants.pop_front());
        end

        // request buffer credits
        req_credit = 1'b0;
        if (credits.size() != 0 && credits[0] <= cycle) begin
            req_credit = 1'b1;
            void'(credits.pop_front());
        end

        // snoops
        snp_valid = 1'b0;
        if (snoop_plan.size() != 0 && snoop_plan[0] == cycle) begin
            snp_valid = 1'b1;
            snp_addr  = plan_addr[0];
            snoops.push_back('{sent: cycle, addr: plan_addr[0]});
            responses.push_back(cycle + SNOOP_DELAY);
            void'(snoop_plan.pop_front());
            void'(plan_addr.pop_front());
        end

        // launches, one a cycle, GO_DELAY cycles after each cmt_avail
        cmt_go = 1'b0;
        if (avails.size() != 0 && avails[0] + GO_DELAY <= cycle) begin
            cmt_go = 1'b1;
            commits.push_back(cycle + COMMIT_DELAY);
            void'(avails.pop_front());
        end

        // root port, offered and taken when rp_ready is high
        rp_valid = 1'b0;
        if (accepted < offered) begin
            rp_valid = 1'b1;
            rp_hdr   = lines[accepted].hdr;
            rp_data  = lines[accepted].data;
            rp_be    = lines[accepted].be;
            if (rp_ready === 1'b1) begin
                index_line[accepted % DEPTH] = accepted;
                accepted++;
            end
        end
    endfunction

    always @(negedge core_clk) begin
        cycle++;
        if (core_rst_n === 1'b1) run_cycle();
        if (cycle > WATCHDOG) begin
            $error("watchdog: still running at cycle %0d", cycle);
            $display("BENCH FAIL");
            $finish;
        end
        -> tick;
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    task automatic until_cycle(int target);
        while (cycle < target) @(tick);
    endtask

    // Six lines of tag ptag, with a snoop of another address of that tag on
    // snp_* every period cycles from the cycle after the call. The lines are
    // offered offset cycles after the first snoop.
    task automatic false_match_case(int period, logic [11:0] ptag, int offset, int serial);
        string what;
        int    start;
        int    deadline;
        int    finish;
        int    slot;
        int    next_snoop;
        int    first;
        int    replays_before;
        int    hits_before;
        int    sent_before;
        what           = $sformatf("false match, snoop every %0d cycles, grant after %0d", period, GRANT_DELAY);
        first          = delivered;
        replays_before = replays_total;
        hits_before    = hits_total;
        sent_before    = snoops.size();
        slot           = 0;
        next_snoop     = cycle + 1;
        start          = next_snoop + offset;
        deadline       = start + BOUND;
        finish         = -1;
        while (cycle < deadline && finish < 0) begin
            if (cycle + 1 == start) begin
                for (int i = 0; i < LINES; i++) add_line(serial + i, ptag);
            end
            if (cycle + 1 == next_snoop) begin
                snoop_plan.push_back(next_snoop);
                plan_addr.push_back(snoop_addr(serial + slot, ptag));
                next_snoop += period;
                slot++;
            end
            @(tick);
            if (cycle >= start && accepted == offered && delivered == offered) finish = cycle;
        end
        snoop_plan.delete();
        plan_addr.delete();
        $display("%s: delivered %0d of %0d lines in %0d cycles (bound %0d), %0d replays, %0d hits, %0d snoops of tag %h",
                 what, delivered - first, LINES, (finish < 0 ? cycle : finish) - start, BOUND,
                 replays_total - replays_before, hits_total - hits_before, snoops.size() - sent_before, ptag);
        if (finish < 0) begin
            fail($sformatf("%s: delivered %0d of %0d lines in %0d cycles, with %0d replays for %0d snoops of tag %h",
                           what, delivered - first, LINES, BOUND, replays_total - replays_before,
                           snoops.size() - sent_before, ptag));
        end

        // drain with no snoops
        deadline = cycle + DRAIN_CYCLES;
        while ((delivered != offered || responses.size() != 0) && cycle < deadline) @(tick);
        if (delivered != offered) fail($sformatf("%s: %0d lines still held with no snoops", what, offered - delivered));
    endtask

    initial begin
        int periods [3];
        offered       = 0;
        accepted      = 0;
        delivered     = 0;
        replays_total = 0;
        hits_total    = 0;
        for (int i = 0; i < DEPTH; i++) begin
            index_line[i] = -1;
            owed[i]       = 0;
        end

        // reset, then the request buffer's credits, one a cycle
        repeat (8) @(posedge core_clk);
        #(PERIOD_NS * 0.1);
        core_rst_n = 1'b1;
        release_cycle = cycle;
        for (int i = 0; i < REQ_BUFFER; i++) credits.push_back(release_cycle + 4 + i);
        until_cycle(release_cycle + 16);

        periods = '{4, 7, 8};
        foreach (periods[i]) false_match_case(periods[i], 12'hA50 + 12'(i), 3, 1000 * (i + 1));

        $display("%0d lines delivered, %0d replays, %0d snoop hits, %0d cycles, %0d errors", delivered, replays_total,
                 hits_total, cycle, errors);
        if (sts_commits !== 32'(delivered)) fail($sformatf("sts_commits %0d, expected %0d", sts_commits, delivered));
        if (sts_replays !== 32'(replays_total)) fail($sformatf("sts_replays %0d, expected %0d", sts_replays, replays_total));
        if (errors == 0) $display("BENCH PASS");
        else             $display("BENCH FAIL");
        $finish;
    end

endmodule
