// adder, design and mutant on equal operands
(!(G(shadow_add_a) == M(shadow_add_a) && G(shadow_add_b) == M(shadow_add_b) && G(shadow_add_subtract) == M(shadow_add_subtract) &&
   !(G(shadow_add_a) == 32'hFF800000 && G(shadow_add_b)[30:0] == 31'h7F800000)) || g_cut_add_result == m_cut_add_result) &&

// adder on -inf and an infinity
(!(G(shadow_add_a) == 32'hFF800000 && G(shadow_add_b)[30:0] == 31'h7F800000) ||
 g_cut_add_result == ((G(shadow_add_b)[31] ^ G(shadow_add_subtract)) ? 32'hFF800000 : 32'h7FC00000)) &&
(!(M(shadow_add_a) == 32'hFF800000 && M(shadow_add_b)[30:0] == 31'h7F800000) ||
 m_cut_add_result == ((M(shadow_add_b)[31] ^ M(shadow_add_subtract)) ? 32'h7FC00000 : 32'hFF800000)) &&

// adder on a non-finite operand
(!(G(shadow_add_a)[30:23] == 8'hFF || G(shadow_add_b)[30:23] == 8'hFF) || g_cut_add_result[30:23] == 8'hFF) &&
(!(M(shadow_add_a)[30:23] == 8'hFF || M(shadow_add_b)[30:23] == 8'hFF) || m_cut_add_result[30:23] == 8'hFF) &&

// adder sign of a sum of non-negative operands
(G(shadow_add_a)[31] || G(shadow_add_b)[31] || G(shadow_add_subtract) || !g_cut_add_result[31]) &&
(M(shadow_add_a)[31] || M(shadow_add_b)[31] || M(shadow_add_subtract) || !m_cut_add_result[31]) &&

// multiplier on equal operands
(!(G(shadow_multiply_a) == M(shadow_multiply_a) && G(shadow_multiply_b) == M(shadow_multiply_b)) ||
 g_cut_multiply_result == m_cut_multiply_result) &&

// multiplier on a non-finite operand
(!(G(shadow_multiply_a)[30:23] == 8'hFF || G(shadow_multiply_b)[30:23] == 8'hFF) || g_cut_multiply_result[30:23] == 8'hFF) &&
(!(M(shadow_multiply_a)[30:23] == 8'hFF || M(shadow_multiply_b)[30:23] == 8'hFF) || m_cut_multiply_result[30:23] == 8'hFF) &&

// multiplier sign of a square
(G(shadow_multiply_a) != G(shadow_multiply_b) || !g_cut_multiply_result[31]) &&
(M(shadow_multiply_a) != M(shadow_multiply_b) || !m_cut_multiply_result[31]) &&

1'b1
