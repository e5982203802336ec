// ============================================================================
// iwq_apb_core_reset_tb.sv    APB bridge at a core reset, split captures
// ============================================================================

module iwq_apb_core_reset_tb;

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------

    localparam real     CORE_NS      = 1.1765;
    localparam real     PCLK_NS      = 10.0;
    localparam real     FALL_LEAD_NS = 0.3;
    localparam int      CORE_LOW     = 3;
    localparam int      SETTLE       = 5;
    localparam int      ACCESS_LIMIT = 10;
    localparam int      ERROR_LIMIT  = 3;
    localparam realtime WATCHDOG_NS  = 20000.0;

    localparam logic [11:0] REG_ID   = 12'h000;
    localparam logic [31:0] ID_VALUE = 32'h4957_5131;

    // ------------------------------------------------------------------------
    // Force targets
    // ------------------------------------------------------------------------

    // The flops that take the core's state at the pclk edge of the fall, and
    // the values that a late or metastable capture leaves in them. The fall
    // comes before the edge, so a flop that is not forced takes it. Split a:
    // busy_q takes the fall and request_q does not. Split b: pslverr_q and
    // prdata_q miss the fall and keep the values they held before the edge
    // (held_*). Split c: request_q misses the fall. A path that does not
    // exist stops elaboration, so the run ends without BENCH PASS.
    logic        held_pslverr;
    logic [31:0] held_prdata;
    logic        held_request;

    task automatic force_split(string split);
        case (split)
            "a": begin
                force u_apb_regs.u_slave.busy_q    = 1'b0;
                force u_apb_regs.u_slave.request_q = 1'b1;
            end
            "b": begin
                force u_apb_regs.u_slave.pslverr_q = held_pslverr;
                force u_apb_regs.u_slave.prdata_q  = held_prdata;
            end
            "c": begin
                force u_apb_regs.u_slave.request_q = held_request;
            end
            default: ;
        endcase
    endtask

    task automatic release_split(string split);
        case (split)
            "a": begin
                release u_apb_regs.u_slave.busy_q;
                release u_apb_regs.u_slave.request_q;
            end
            "b": begin
                release u_apb_regs.u_slave.pslverr_q;
                release u_apb_regs.u_slave.prdata_q;
            end
            "c": begin
                release u_apb_regs.u_slave.request_q;
            end
            default: ;
        endcase
    endtask

    // A released flop keeps its forced value until its next clock edge.
    function automatic bit split_held(string split);
        case (split)
            "a": return u_apb_regs.u_slave.busy_q === 1'b0 && u_apb_regs.u_slave.request_q === 1'b1;
            "b": return u_apb_regs.u_slave.pslverr_q === held_pslverr && u_apb_regs.u_slave.prdata_q === held_prdata;
            "c": return u_apb_regs.u_slave.request_q === held_request;
            default: return 1;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Clocks, resets and pins
    // ------------------------------------------------------------------------

    logic             core_clk   = 1'b0;
    logic             pclk       = 1'b0;
    logic             core_rst_n = 1'b0;
    logic             presetn    = 1'b0;
    logic             test_mode  = 1'b0;

    logic             psel;
    logic             penable;
    logic             pwrite;
    logic [11:0]      paddr;
    logic [31:0]      pwdata;
    logic [31:0]      prdata;
    logic             pready;
    logic             pslverr;

    logic             core_rst_sync_n;
    logic             tree_rst_n;
    logic [7:0]       part_rst_n;
    logic             apb_rst_n;
    logic             core_active_pclk;
    logic [7:0]       cfg_port_en;
    logic [7:0][31:0] sts_commits    = '0;
    logic [7:0][31:0] sts_replays    = '0;
    logic [7:0][31:0] sts_snoop_hits = '0;
    logic [7:0][7:0]  sts_occupancy  = '0;

    always #(CORE_NS / 2.0) core_clk = ~core_clk;
    always #(PCLK_NS / 2.0) pclk = ~pclk;

    // ------------------------------------------------------------------------
    // Design, connected as in the top
    // ------------------------------------------------------------------------

    iwq_reset_ctrl u_reset_ctrl (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .pclk             (pclk),
        .presetn          (presetn),
        .test_mode        (test_mode),
        .core_rst_sync_n  (core_rst_sync_n),
        .tree_rst_n       (tree_rst_n),
        .part_rst_n       (part_rst_n),
        .apb_rst_n        (apb_rst_n),
        .core_active_pclk (core_active_pclk)
    );

    iwq_apb_regs u_apb_regs (
        .pclk             (pclk),
        .apb_rst_n        (apb_rst_n),
        .core_active_pclk (core_active_pclk),
        .core_clk         (core_clk),
        .tree_rst_n       (tree_rst_n),
        .psel             (psel),
        .penable          (penable),
        .pwrite           (pwrite),
        .paddr            (paddr),
        .pwdata           (pwdata),
        .prdata           (prdata),
        .pready           (pready),
        .pslverr          (pslverr),
        .cfg_port_en      (cfg_port_en),
        .sts_commits      (sts_commits),
        .sts_replays      (sts_replays),
        .sts_snoop_hits   (sts_snoop_hits),
        .sts_occupancy    (sts_occupancy)
    );

    iwq_tb_apb_master u_apb (
        .pclk    (pclk),
        .presetn (presetn),
        .psel    (psel),
        .penable (penable),
        .pwrite  (pwrite),
        .paddr   (paddr),
        .pwdata  (pwdata),
        .prdata  (prdata),
        .pready  (pready),
        .pslverr (pslverr)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $error("%.1f ns: %s", $realtime, message);
    endfunction

    initial begin
        #(WATCHDOG_NS);
        $error("watchdog: still running at %.1f ns", $realtime);
        $display("BENCH FAIL");
        $finish;
    end

    // Both resets low, then the core and the bridge released and settled
    task automatic restart();
        @(negedge pclk);
        presetn    = 1'b0;
        core_rst_n = 1'b0;
        repeat (3) @(negedge pclk);
        core_rst_n = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
        repeat (SETTLE) @(negedge pclk);
    endtask

    task automatic expect_id(string what);
        logic [31:0] data;
        bit          error;
        u_apb.read(REG_ID, data, error);
        if (u_apb.last_access_cycles > ACCESS_LIMIT) begin
            fail($sformatf("%s: ID read not complete after %0d access cycles, limit %0d", what, u_apb.last_access_cycles,
                           ACCESS_LIMIT));
        end else if (error !== 1'b0 || data !== ID_VALUE) begin
            fail($sformatf("%s: ID read gave %h error %b, expected %h error 0", what, data, error, ID_VALUE));
        end
    endtask

    // ------------------------------------------------------------------------
    // One case
    // ------------------------------------------------------------------------

    // An ID read meets the fall of core_rst_n, which comes FALL_LEAD_NS before
    // the pclk edge that ends the read's setup phase (at "start") or before
    // the first edge of its access phase, while it waits for the core (at
    // "wait"). The split is forced at that edge and released at the next
    // falling edge. The read must complete with pslverr 1 and prdata 0 by the
    // third pclk edge after the one that takes the fall, and the ID read after
    // the core leaves reset must complete normally. A fall this close to the
    // edge may be taken one edge late, so the first-access-cycle rule for a
    // read that begins in reset is not applied at "start".
    task automatic reset_case(string split, string edge_name);
        string       what;
        logic [31:0] data;
        bit          error;
        realtime     fall;
        what = $sformatf("split %s at %s", split, edge_name);
        restart();
        expect_id({what, ", before the core reset"});

        fork
            u_apb.read(REG_ID, data, error);
            begin
                wait (psel === 1'b1);
                #(PCLK_NS / 2.0 - FALL_LEAD_NS);
                if (edge_name == "wait") #(PCLK_NS);
                held_pslverr = u_apb_regs.u_slave.pslverr_q;
                held_prdata  = u_apb_regs.u_slave.prdata_q;
                held_request = u_apb_regs.u_slave.request_q;
                core_rst_n   = 1'b0;
                fall         = $realtime;
                @(posedge pclk);
                force_split(split);
                @(negedge pclk);
                release_split(split);
                if (!split_held(split)) fail($sformatf("%s: the forced values did not hold", what));
            end
        join

        if (error !== 1'b1 || data !== 32'h0) begin
            fail($sformatf("%s: the read that met the core reset gave %h error %b, expected 00000000 error 1", what, data,
                           error));
        end
        if (u_apb.last_done_time - fall > FALL_LEAD_NS + ERROR_LIMIT * PCLK_NS) begin
            fail($sformatf("%s: the read that met the core reset completed %.1f ns after the fall, more than %0d pclk cycles after the edge that took it",
                           what, u_apb.last_done_time - fall, ERROR_LIMIT));
        end

        repeat (CORE_LOW) @(negedge pclk);
        core_rst_n = 1'b1;
        repeat (SETTLE) @(negedge pclk);
        expect_id({what, ", after the core reset"});
        $display("%s: done, %0d errors so far", what, errors + u_apb.errors);
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        reset_case("none", "start");
        reset_case("none", "wait");
        reset_case("a", "start");
        reset_case("a", "wait");
        reset_case("b", "start");
        reset_case("b", "wait");
        reset_case("c", "start");
        reset_case("c", "wait");
        errors += u_apb.errors;
        $display("%0d errors", errors);
        if (errors == 0) $display("BENCH PASS");
        else             $display("BENCH FAIL");
        $finish;
    end

endmodule
