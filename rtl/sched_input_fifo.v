// Scheduler input FIFO

module sched_input_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        push,
    input  wire [62:0] push_data,
    input  wire        pop,
    output wire        head_valid,
    output wire [62:0] head_data
);

    reg [62:0] entries [0:7];
    reg [2:0]  write_ptr;
    reg [2:0]  read_ptr;
    reg [3:0]  count;
    integer    i;

    assign head_valid = (count != 4'd0);
    assign head_data = entries[read_ptr];

    // store arrivals
    always @(posedge clk) begin
        if (!rst_n) begin
            for (i = 0; i < 8; i = i + 1) begin
                entries[i] <= 63'd0;
            end
        end else if (push) begin
            entries[write_ptr] <= push_data;
        end
    end

    // move the pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr <= 3'd0;
            read_ptr <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 3'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 3'd1;
            end
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

endmodule
