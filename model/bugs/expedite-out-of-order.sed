# The transmitter takes the newest expedited cell once it is read, not the oldest.
/^rule "expedited cell starts"/,/^end;/{
  s/& expedite_ready()$/\& expedite_ready() \& expedited[expedited_count() - 1].cell.read/
  s/:= expedited\[0\]\.cell;/:= expedited[expedited_count() - 1].cell;/
  s/remove_expedited(0)/remove_expedited(expedited_count() - 1)/
}
