# The barrier names only the newest listed cell of the queue, the previous copy's last cell, on the
# reasoning that ring order sends the older ones first.
/^procedure pick/,/^end;/{
  s/ordinary\[i\]\.cell\.queue = q;$/ordinary[i].cell.queue = q \& !(exists k: 0 .. ROOM - 1 do k > i \& ordinary[k].valid \& ordinary[k].cell.queue = q end);/
}
# A queue with two cells listed keeps a credit for the expedited pick only with a window of three.
s/^  WINDOW: 2;/  WINDOW: 3;/
