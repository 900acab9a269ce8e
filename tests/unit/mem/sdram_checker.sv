// SDRAM command rules checked at the pins, in clocks of the SDRAM clock.
`timescale 1ns / 1ps

module sdram_checker #(
    parameter string NAME             = "sdram",
    parameter int    REFRESH_LIMIT    = 1040 + 487   // one interval plus the longest burst
) (
    input logic        clk,
    input logic        cke,
    input logic        cs_n,
    input logic        ras_n,
    input logic        cas_n,
    input logic        we_n,
    input logic [1:0]  ba,
    input logic [12:0] a,
    input logic [3:0]  dqm
);

    // FIGURES IN CLOCKS
    localparam int T_RCD = 3;
    localparam int T_RP  = 3;
    localparam int T_RAS = 6;
    localparam int T_RC  = 9;
    localparam int T_WR  = 2;
    localparam int T_RFC = 15;
    localparam int T_MRD = 2;
    localparam int POWER_UP_WAIT = 26700;
    localparam logic [12:0] MODE = 13'h037;

    int errors = 0;
    int cycle = 0;
    int refreshes = 0;
    int bursts = 0;
    int initializations = 0;
    int longest_refresh_gap = 0;

    // BURST LOG
    // One entry per ACTIVE, in order. The length is the clocks from READ or
    // WRITE to BURST TERMINATE, and stays -1 for a burst that a reset cut.
    localparam int PAGE_WORDS = 512;
    int      burst_length [$];
    realtime burst_access_time [$];

    // STATE
    int  last_command = -1000;          // any command other than NOP
    int  active_at [4] = '{-1000, -1000, -1000, -1000};
    int  precharge_at [4] = '{-1000, -1000, -1000, -1000};
    bit  open [4] = '{0, 0, 0, 0};
    int  refresh_at = -1000;
    int  mode_at = -1000;
    int  last_write_data = -1000;
    bit  in_write = 0;
    bit  in_read = 0;
    int  burst_bank = 0;
    int  init_refreshes = 0;
    bit  moded = 0;
    bit  precharged_all = 0;
    int  restart_at = 0;
    bit  checking_refresh = 0;
    bit  expect_precharge_all = 1;
    int  access_at = -1000;
    int  terminate_at = -1000;
    bit  terminated = 0;               // BURST TERMINATE was the last command

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("FAIL %s %0t: %s", NAME, $time, message);
    endtask

    // Called by the testbench when the memory domain is reset: the sequence
    // must start again from PRECHARGE ALL.
    task automatic restart();
        moded = 0;
        precharged_all = 0;
        init_refreshes = 0;
        checking_refresh = 0;
        expect_precharge_all = 1;
        restart_at = cycle;
    endtask

    always @(posedge clk) begin
        cycle++;
        if (cke !== 1'b1)
            fail("CKE not high");
        if ($isunknown({cs_n, ras_n, cas_n, we_n}))
            fail("unknown command");
        else if (!cs_n && !(ras_n && cas_n && we_n)) begin
            if (expect_precharge_all && !({ras_n, cas_n, we_n} == 3'b010 && a[10]))
                fail("first command after a reset is not PRECHARGE ALL");
            case ({ras_n, cas_n, we_n})
                3'b011: begin   // ACTIVE
                    if (!moded) fail("ACTIVE before initialization");
                    if (open[ba]) fail("ACTIVE to an open bank");
                    if (cycle - precharge_at[ba] < T_RP) fail("tRP");
                    if (cycle - active_at[ba] < T_RC) fail("tRC");
                    if (cycle - refresh_at < T_RFC) fail("tRFC before ACTIVE");
                    if (cycle - mode_at < T_MRD) fail("tMRD");
                    for (int b = 0; b < 4; b++)
                        if (open[b]) fail("second bank opened");
                    open[ba] = 1;
                    active_at[ba] = cycle;
                    burst_length.push_back(-1);
                    burst_access_time.push_back(-1.0);
                end
                3'b101, 3'b100: begin   // READ, WRITE
                    if (!open[ba]) fail("access to a closed bank");
                    if (cycle - active_at[ba] != T_RCD)
                        fail($sformatf("READ or WRITE %0d clocks after ACTIVE, expected %0d", cycle - active_at[ba], T_RCD));
                    if (a[8:0] != 0) fail("burst not at column 0");
                    if (a[10]) fail("auto precharge used");
                    if (in_read || in_write) fail("access during a burst");
                    in_write = !we_n ? 1 : 0;
                    in_read = we_n;
                    burst_bank = ba;
                    bursts++;
                    if (!we_n) last_write_data = cycle;
                    access_at = cycle;
                    if (burst_length.size() > 0)
                        burst_access_time[$] = $realtime;
                end
                3'b110: begin   // BURST TERMINATE
                    if (!in_read && !in_write) fail("BURST TERMINATE outside a burst");
                    else if (burst_length.size() > 0) begin
                        burst_length[$] = cycle - access_at;
                        if (cycle - access_at > PAGE_WORDS)
                            fail($sformatf("burst of %0d words runs past the %0d-word page", cycle - access_at, PAGE_WORDS));
                    end
                    in_read = 0;
                    in_write = 0;
                    terminate_at = cycle;
                end
                3'b010: begin   // PRECHARGE
                    // only the PRECHARGE ALL after a reset may cut a burst
                    if ((in_read || in_write) && !(a[10] && expect_precharge_all))
                        fail("PRECHARGE cutting a burst");
                    if (a[10]) begin
                        precharged_all = 1;
                        for (int b = 0; b < 4; b++) begin
                            if (open[b] && cycle - active_at[b] < T_RAS && !expect_precharge_all)
                                fail("tRAS");
                            open[b] = 0;
                            precharge_at[b] = cycle;
                        end
                        in_read = 0;
                        in_write = 0;
                        expect_precharge_all = 0;
                    end else begin
                        if (!open[ba]) fail("PRECHARGE of a closed bank");
                        if (!terminated || cycle != terminate_at + 1)
                            fail("PRECHARGE not in the clock after BURST TERMINATE");
                        if (cycle - active_at[ba] < T_RAS) fail("tRAS");
                        if (cycle - last_write_data < T_WR) fail("tWR");
                        open[ba] = 0;
                        precharge_at[ba] = cycle;
                    end
                end
                3'b001: begin   // AUTO REFRESH
                    for (int b = 0; b < 4; b++) begin
                        if (open[b]) fail("AUTO REFRESH with a bank open");
                        if (cycle - precharge_at[b] < T_RP) fail("tRP before AUTO REFRESH");
                    end
                    if (cycle - refresh_at < T_RFC) fail("tRFC");
                    if (!precharged_all) fail("AUTO REFRESH before PRECHARGE ALL");
                    if (!moded) init_refreshes++;
                    if (checking_refresh && cycle - refresh_at > longest_refresh_gap)
                        longest_refresh_gap = cycle - refresh_at;
                    refresh_at = cycle;
                    refreshes++;
                end
                3'b000: begin   // MODE REGISTER SET
                    if (init_refreshes < 8) fail("MODE REGISTER SET after fewer than 8 refreshes");
                    if (a != MODE || ba != 0) fail("wrong mode register value");
                    if (cycle - refresh_at < T_RFC) fail("tRFC before MODE REGISTER SET");
                    if (initializations == 0 && cycle - restart_at < POWER_UP_WAIT)
                        fail("power-up wait cut short");
                    moded = 1;
                    mode_at = cycle;
                    initializations++;
                    checking_refresh = 1;
                end
                default: ;
            endcase
            last_command = cycle;
            terminated = {ras_n, cas_n, we_n} == 3'b110;
        end

        // words written after the WRITE command
        if (in_write && !cs_n && ras_n && cas_n && we_n && dqm == 0)
            last_write_data = cycle;

        if (checking_refresh && cycle - refresh_at > REFRESH_LIMIT) begin
            fail($sformatf("no AUTO REFRESH for %0d clocks", cycle - refresh_at));
            refresh_at = cycle;
        end
    end

endmodule
