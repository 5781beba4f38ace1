# none_closed cleared by every written hit beat, not only by the last beat of an event
s/end else if (write_beat && write_last) begin/end else if (write_beat) begin/
