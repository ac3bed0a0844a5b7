# The cell buffer sends the youngest unstarted barrier cell out of ring order, not the oldest.
/^function barrier_place/,/^end;/{
  s/if place = ROOM & expedited/if expedited/
}
# A queue with two cells listed keeps a credit for the expedited pick only with a window of three.
s/^  WINDOW: 2;/  WINDOW: 3;/
