s/"+test=fifo_faults"/"+test=fifo_faults +seed=2"/
