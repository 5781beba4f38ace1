# Inverted none_closed: the core reset clears it and the close of a buffer sets it
s/none_closed <= 1'b\([01]\);/none_closed <= ~1'b\1;/
