# Feed the word after the last luma group instead of repeating pixel 719
s/^  assign feed_tail = (feed_group_q == TAIL_GROUP);$/  assign feed_tail = 1'b0;/
