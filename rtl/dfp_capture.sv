// --------------------------------------------------------------------------
// dfp_capture.sv
// Circular sample buffer and LOAD reader
// --------------------------------------------------------------------------

module dfp_capture (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        sample_write,
    input  logic        sample_trigger,
    input  logic [31:0] sample_word,
    input  logic        load_start,

    output logic        capture_enable,
    output logic        capture_write,
    output logic [8:0]  capture_address,
    output logic [31:0] capture_write_data,
    input  logic [31:0] capture_read_data,

    output logic        load_valid,
    output logic [8:0]  load_index,
    output logic [31:0] load_word,
    output logic        sample_hold
);

    // Writes that may still be in flight from the hub when the hold rises
    localparam logic [10:0] HOLD_MARGIN = 11'd8;

    // ----------------------------------------------------------------------
    // Write queue
    // ----------------------------------------------------------------------

    // Up to three writes from the hub can follow the trigger before the hold
    // reaches it, and LOAD has not started then. Those writes wait here
    // until LOAD has read their slots.
    logic [31:0] queue_word [4];
    logic [3:0]  queue_guard;
    logic [1:0]  push_index;
    logic [1:0]  pop_index;
    logic [2:0]  queue_count;
    logic [8:0]  write_pointer;
    logic [8:0]  commit_pointer;
    logic [9:0]  commit_count;
    logic        trigger_write;
    logic        commit;
    logic        head_waits;

    // ----------------------------------------------------------------------
    // Frame window
    // ----------------------------------------------------------------------

    // read_count and written count LOAD reads and sample writes since the
    // trigger. The frame stays open until all 512 slots have been read.
    logic        frame_open;
    logic        loading;
    logic [8:0]  read_slot;
    logic [9:0]  read_count;
    logic [9:0]  written;
    logic        read_issue;
    logic        last_read;

    assign trigger_write = sample_write && sample_trigger;
    assign head_waits    = queue_guard[pop_index] && frame_open && (commit_count >= read_count);
    assign commit        = (queue_count != 3'd0) && !head_waits;
    assign read_issue    = loading && !commit;
    assign last_read     = read_issue && (read_count == 10'd511);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_guard    <= 4'd0;
            push_index     <= 2'd0;
            pop_index      <= 2'd0;
            queue_count    <= 3'd0;
            write_pointer  <= 9'd0;
            commit_pointer <= 9'd0;
            commit_count   <= 10'd0;
        end else begin
            if (sample_write) begin
                queue_guard[push_index] <= frame_open && !trigger_write;
                push_index              <= push_index + 2'd1;
                write_pointer           <= write_pointer + 9'd1;
            end

            if (commit) begin
                pop_index      <= pop_index + 2'd1;
                commit_pointer <= commit_pointer + 9'd1;
            end

            if (trigger_write) begin
                commit_count <= 10'd0;
            end else if (commit && queue_guard[pop_index]) begin
                commit_count <= commit_count + 10'd1;
            end

            queue_count <= queue_count + 3'(sample_write) - 3'(commit);
        end
    end

    always_ff @(posedge clk) begin
        if (sample_write) begin
            queue_word[push_index] <= sample_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            loading    <= 1'b0;
            read_slot  <= 9'd0;
            read_count <= 10'd0;
            written    <= 10'd0;
        end else begin
            if (trigger_write) begin
                frame_open <= 1'b1;
                read_slot  <= write_pointer + 9'd1;
                read_count <= 10'd0;
                written    <= 10'd0;
            end else begin
                if (last_read) begin
                    frame_open <= 1'b0;
                end
                if (read_issue) begin
                    read_slot  <= read_slot + 9'd1;
                    read_count <= read_count + 10'd1;
                end
                if (sample_write && frame_open) begin
                    written <= written + 10'd1;
                end
            end

            if (load_start) begin
                loading <= 1'b1;
            end else if (last_read) begin
                loading <= 1'b0;
            end
        end
    end

    assign capture_enable     = commit || read_issue;
    assign capture_write      = commit;
    assign capture_address    = commit ? commit_pointer : read_slot;
    assign capture_write_data = queue_word[pop_index];

    // ----------------------------------------------------------------------
    // Read data tags
    // ----------------------------------------------------------------------

    logic       read_macro;
    logic [8:0] read_macro_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_macro       <= 1'b0;
            read_macro_index <= 9'd0;
            load_valid       <= 1'b0;
            load_index       <= 9'd0;
        end else begin
            read_macro       <= read_issue;
            read_macro_index <= read_count[8:0];
            load_valid       <= read_macro;
            load_index       <= read_macro_index;
        end
    end

    assign load_word = capture_read_data;

    // ----------------------------------------------------------------------
    // Sample hold
    // ----------------------------------------------------------------------

    logic        open_next;
    logic [10:0] read_next;
    logic [10:0] written_next;

    assign open_next    = trigger_write || (frame_open && !last_read);
    assign read_next    = trigger_write ? 11'd0 : 11'(read_count) + 11'(read_issue);
    assign written_next = trigger_write ? 11'd0 : 11'(written) + 11'(sample_write && frame_open);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_hold <= 1'b0;
        end else begin
            sample_hold <= open_next && (read_next < written_next + HOLD_MARGIN);
        end
    end

endmodule
