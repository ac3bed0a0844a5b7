# The scheduler picks an expedited first cell behind ordinary cells of its queue without a barrier.
s/^  BARRIER: true;/  BARRIER: false;/
