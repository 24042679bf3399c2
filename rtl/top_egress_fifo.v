// Egress FIFO

module top_egress_fifo #(
    parameter WIDTH = 153
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data,
    input  wire             out_ready,
    output wire             freed
);

    // The output register is the eighth entry, so the slice's 8 credits
    // cover seven stored beats and the one on the port.
    localparam LAST = 3'd6;

    reg [WIDTH-1:0] storage [0:6];
    reg [2:0]       write_pointer;
    reg [2:0]       read_pointer;
    reg [2:0]       count;
    integer         index;

    reg [WIDTH-1:0] head;
    always @(*) begin
        case (read_pointer)
            3'd0: head = storage[0];
            3'd1: head = storage[1];
            3'd2: head = storage[2];
            3'd3: head = storage[3];
            3'd4: head = storage[4];
            3'd5: head = storage[5];
            default: head = storage[6];
        endcase
    end

    wire load = !out_valid || out_ready;
    wire stored = (count != 3'd0);
    wire pop = load && stored;
    wire push = in_valid && !(load && !stored);

    always @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= 1'b0;
            out_data <= {WIDTH{1'b0}};
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 3'd0;
            for (index = 0; index < 7; index = index + 1) begin
                storage[index] <= {WIDTH{1'b0}};
            end
        end else begin
            // Refill the output register, bypassing empty storage
            if (pop) begin
                out_valid <= 1'b1;
                out_data <= head;
                read_pointer <= (read_pointer == LAST) ? 3'd0 : read_pointer + 3'd1;
            end else if (load) begin
                out_valid <= in_valid;
                if (in_valid) begin
                    out_data <= in_data;
                end
            end

            // Store a beat that cannot go straight out
            if (push) begin
                storage[write_pointer] <= in_data;
                write_pointer <= (write_pointer == LAST) ? 3'd0 : write_pointer + 3'd1;
            end

            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    assign freed = out_valid && out_ready;

endmodule
