// Lowest set bit of a vector, found by a balanced tree.
module engine_first_set #(
    parameter int WIDTH = 128,
    parameter int INDEX_BITS = 7
) (
    input  logic [WIDTH-1:0]      bits,
    output logic                  found,
    output logic [INDEX_BITS-1:0] index
);

    localparam int LEAVES = 1 << INDEX_BITS;

    // TREE
    // Node n has children 2n and 2n+1, and the leaves are nodes LEAVES to
    // 2*LEAVES-1.
    logic [2*LEAVES-1:1]  node_found;
    logic [INDEX_BITS-1:0] node_index [2*LEAVES-1:1];

    for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
        if (leaf < WIDTH) begin : g_used
            assign node_found[LEAVES + leaf] = bits[leaf];
        end else begin : g_pad
            assign node_found[LEAVES + leaf] = 1'b0;
        end
        assign node_index[LEAVES + leaf] = INDEX_BITS'(leaf);
    end

    for (genvar node = 1; node < LEAVES; node++) begin : g_node
        assign node_found[node] = node_found[2*node] | node_found[2*node + 1];
        assign node_index[node] = node_found[2*node] ? node_index[2*node] : node_index[2*node + 1];
    end

    assign found = node_found[1];
    assign index = node_index[1];

endmodule
