# The transmitter takes the newest expedited cell once it is read, not the oldest.
/^rule "expedited cell starts"/,/^end;/{
  s/expedited\[0\]\.cell\.read/expedited[expedited_count() - 1].cell.read/
  s/:= expedited\[0\];/:= expedited[expedited_count() - 1];/
  s/remove_expedited(0)/remove_expedited(expedited_count() - 1)/
}
