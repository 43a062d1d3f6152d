// ============================================================================
// kgen_apb_regs.sv: APB registers, table-write staging and PHY bridge
// ============================================================================

module kgen_apb_regs (
    input  logic                pclk,
    input  logic                reset_n,
    input  logic                scan_en,

    // APB
    input  logic                apb_psel,
    input  logic                apb_penable,
    input  logic                apb_pwrite,
    input  logic [11:0]         apb_paddr,
    input  logic [31:0]         apb_pwdata,
    output logic [31:0]         apb_prdata,
    output logic                apb_pready,
    output logic                apb_pslverr,

    // Table-write handshake
    output logic                request,
    output logic [2:0]          launch_table,
    output logic [7:0]          launch_index,
    output logic [127:0]        launch_data,
    input  logic                acknowledge_synced,

    // PHY register port, drivers and capture
    output logic                reg_sel,
    output logic                reg_enable,
    output logic                reg_write,
    output logic [9:0]          reg_addr,
    output logic [31:0]         reg_wdata,
    input  logic [31:0]         reg_rdata,
    input  logic                reg_ready,
    input  logic                reg_error
);

    // The low byte is the layout revision: 0x01 has the refused bit in
    // TWR_STATUS.
    localparam logic [31:0] KGEN_ID = 32'h4B47_0101;

    localparam logic [5:0] WORD_ID      = 6'h00;
    localparam logic [5:0] WORD_STATUS  = 6'h01;
    localparam logic [5:0] WORD_COMMAND = 6'h02;

    typedef enum logic [2:0] {
        PORT_IDLE,
        PORT_SETUP,
        PORT_FIRST,
        PORT_SECOND,
        PORT_ANSWER
    } port_phase_t;

    port_phase_t      phase;
    port_phase_t      phase_next;
    logic             pready;
    logic             pslverr;
    logic [2:0]       staged_table;
    logic [7:0]       staged_index;
    logic [3:0][31:0] data_words;
    logic             busy;
    logic             refused;
    logic             released;
    logic [15:0]      completed_count;

    logic             spine_range;
    logic             phy_range;
    logic [5:0]       word;
    logic             select_id;
    logic             select_status;
    logic             select_command;
    logic             select_data;
    logic             listed;
    logic             writable;
    logic [31:0]      listed_value;
    logic             spine_error;
    logic             start;
    logic             phy_start;
    logic             answering;
    logic             answer_error;
    logic [31:0]      answer_data;
    logic             commit;
    logic             command_write;
    logic             refused_write;
    logic             launch_waiting;
    logic             launch_load;
    logic             launch_clk;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    assign spine_range    = apb_paddr[11:8] == 4'h0;
    assign phy_range      = apb_paddr[11:10] == 2'b10;
    assign word           = apb_paddr[7:2];
    assign select_id      = spine_range & (word == WORD_ID);
    assign select_status  = spine_range & (word == WORD_STATUS);
    assign select_command = spine_range & (word == WORD_COMMAND);
    assign select_data    = spine_range & (word[5:2] == 4'b0001);
    assign writable       = select_command | select_data;
    assign listed         = select_id | select_status | writable;

    always_comb begin
        listed_value = 32'h0;
        if (select_id)
            listed_value = KGEN_ID;
        if (select_status)
            listed_value = {completed_count, 14'h0, refused, busy};
        if (select_command)
            listed_value = {16'h0, staged_index, 5'h0, staged_table};
        if (select_data)
            listed_value = data_words[word[1:0]];
    end

    assign spine_error = ~listed | (apb_pwrite & (~writable | busy));

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------

    // A transfer is taken up in any cycle with psel, which also serves one
    // whose setup phase fell in the reset.
    assign start     = apb_psel & ~pready & (phase == PORT_IDLE);
    assign phy_start = start & phy_range;
    assign answering = (start & ~phy_range) | (phase == PORT_ANSWER);

    assign answer_error = (phase == PORT_ANSWER) ? reg_error | ~reg_ready : spine_error;
    assign answer_data  = (phase == PORT_ANSWER) ? reg_rdata : listed_value;

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            pready      <= 1'b0;
            pslverr     <= 1'b0;
            apb_prdata  <= 32'h0;
        end else begin
            pready      <= answering;
            pslverr     <= answering & answer_error;
            apb_prdata  <= (answering & ~apb_pwrite & ~answer_error) ? answer_data : 32'h0;
        end
    end

    // The ready register is masked by the reset, so that the first cycle of
    // a reset already holds the transfer.
    assign apb_pready  = pready & reset_n;
    assign apb_pslverr = pslverr;

    // ------------------------------------------------------------------------
    // PHY register port
    // ------------------------------------------------------------------------

    // The PHY answers in the second cycle of its access phase. The drivers
    // drop after that cycle, and its answer is read from the capture a cycle
    // later. No answer at that point ends the transfer with PSLVERR.
    always_comb begin
        case (phase)
            PORT_IDLE:   phase_next = phy_start ? PORT_SETUP : PORT_IDLE;
            PORT_SETUP:  phase_next = PORT_FIRST;
            PORT_FIRST:  phase_next = PORT_SECOND;
            PORT_SECOND: phase_next = PORT_ANSWER;
            default:     phase_next = PORT_IDLE;
        endcase
    end

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            phase      <= PORT_IDLE;
            reg_sel    <= 1'b0;
            reg_enable <= 1'b0;
        end else begin
            phase      <= phase_next;
            reg_sel    <= (phase_next == PORT_SETUP) | (phase_next == PORT_FIRST)
                        | (phase_next == PORT_SECOND);
            reg_enable <= (phase_next == PORT_FIRST) | (phase_next == PORT_SECOND);
        end
    end

    always_ff @(posedge pclk) begin
        if (phy_start) begin
            reg_write <= apb_pwrite;
            reg_addr  <= apb_paddr[9:0];
            reg_wdata <= apb_pwdata;
        end
    end

    // ------------------------------------------------------------------------
    // Staged table write
    // ------------------------------------------------------------------------

    // Registers change at the end of a transfer that ends without PSLVERR
    assign commit        = apb_psel & apb_penable & pready & apb_pwrite & ~pslverr;
    assign command_write = commit & select_command;

    // A staged or command write refused with PSLVERR. On these addresses
    // the error can only come from busy.
    assign refused_write = apb_psel & apb_penable & pready & apb_pwrite & pslverr & writable;

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            staged_table <= 3'h0;
            staged_index <= 8'h0;
            data_words   <= '0;
        end else begin
            if (command_write) begin
                staged_table <= apb_pwdata[2:0];
                staged_index <= apb_pwdata[15:8];
            end
            if (commit & select_data)
                data_words[word[1:0]] <= apb_pwdata;
        end
    end

    // ------------------------------------------------------------------------
    // Refused write
    // ------------------------------------------------------------------------

    // Set by a write refused while busy and cleared by the next accepted
    // command; one transfer never does both.
    always_ff @(posedge pclk) begin
        if (!reset_n)
            refused <= 1'b0;
        else if (refused_write)
            refused <= 1'b1;
        else if (command_write)
            refused <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Handshake and status
    // ------------------------------------------------------------------------

    // The request rises only while the acknowledge is low, because a reset of
    // this domain can leave the previous write's acknowledge in flight.
    assign launch_waiting = command_write | (busy & ~request & ~released);

    always_ff @(posedge pclk) begin
        if (!reset_n) begin
            busy            <= 1'b0;
            request         <= 1'b0;
            released        <= 1'b0;
            completed_count <= 16'h0;
        end else begin
            if (command_write)
                busy <= 1'b1;
            else if (released & ~acknowledge_synced)
                busy <= 1'b0;

            if (request & acknowledge_synced)
                request <= 1'b0;
            else if (launch_waiting & ~acknowledge_synced)
                request <= 1'b1;

            if (request & acknowledge_synced)
                released <= 1'b1;
            else if (~acknowledge_synced)
                released <= 1'b0;

            if (released & ~acknowledge_synced)
                completed_count <= completed_count + 16'h1;
        end
    end

    // ------------------------------------------------------------------------
    // Launch copy
    // ------------------------------------------------------------------------

    // The clk domain takes the write from this copy, which the APB reset
    // leaves as it is. The copy loads only at the edge at which the request
    // rises, so it holds still while the request is high and for at least a
    // pclk cycle after the request falls, and whenever the synchronized
    // request can be high.
    assign launch_load = reset_n & launch_waiting & ~acknowledge_synced & ~request;

    kgen_clock_gate u_launch_gate (
        .clk       (pclk),
        .enable    (launch_load),
        .scan_en   (scan_en),
        .gated_clk (launch_clk)
    );

    always_ff @(posedge launch_clk) begin
        launch_table <= command_write ? apb_pwdata[2:0] : staged_table;
        launch_index <= command_write ? apb_pwdata[15:8] : staged_index;
        launch_data  <= data_words;
    end

endmodule
