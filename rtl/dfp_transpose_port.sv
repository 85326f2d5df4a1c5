// --------------------------------------------------------------------------
// dfp_transpose_port.sv
// In-band bin reads for the cross-spectrum
// --------------------------------------------------------------------------

module dfp_transpose_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        transpose_valid,
    input  logic [7:0]  transpose_index,
    input  logic [8:0]  band_start,

    output logic        read_enable,
    output logic [7:0]  read_address,
    input  logic [31:0] bank0_data,
    input  logic [31:0] bank1_data,

    output logic [31:0] transpose_data
);

    // Both banks are read at k[8:1] and the parity of k picks the word
    // after the read, which keeps the XOR tree off the macro address path.
    logic [8:0] bin;
    logic       bin_bank_address;
    logic       bin_bank_read;
    logic       valid_address;
    logic       valid_read;

    assign bin          = band_start + {1'b0, transpose_index};
    assign read_enable  = transpose_valid;
    assign read_address = bin[8:1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_bank_address <= 1'b0;
            bin_bank_read    <= 1'b0;
            valid_address    <= 1'b0;
            valid_read       <= 1'b0;
        end else begin
            bin_bank_address <= ^bin;
            bin_bank_read    <= bin_bank_address;
            valid_address    <= transpose_valid;
            valid_read       <= valid_address;
        end
    end

    // Element output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transpose_data <= 32'd0;
        end else if (valid_read) begin
            transpose_data <= bin_bank_read ? bank1_data : bank0_data;
        end
    end

endmodule
