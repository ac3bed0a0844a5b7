# The scheduler clears an ordinary cell's in-flight flag at its read instead of at its start, so an
# expedited first cell can be picked while a read ordinary cell of its queue waits to start.
/^  rule "expedited first cell picked"/,/==>/{
  s/ordinary_waiting(q)/(exists i: 0 .. ROOM - 1 do ordinary[i].valid \& ordinary[i].cell.queue = q \& !ordinary[i].cell.read end)/
}
