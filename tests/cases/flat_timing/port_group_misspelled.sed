# Port groups with the source group's pattern misspelled, which matches no slice pin
s/^src \( *\)src_\*/src \1source_*/
