# The scheduler drops an ordinary cell from its list at the cell's read instead of at its start, so a
# barrier leaves out a read cell of its queue that still waits to start.
/^procedure pick/,/^end;/{
  s/ordinary\[i\]\.cell\.queue = q;$/ordinary[i].cell.queue = q \& !ordinary[i].cell.read;/
}
