# Full-set program without the second half of c0
s/6'd33, 6'd34:\( *\)return OP_FULL_C0;/6'd33:       \1return OP_FULL_C0;/
