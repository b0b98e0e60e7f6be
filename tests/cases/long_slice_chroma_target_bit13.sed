# Hold bit 13 of the chroma release target at 0
s/chroma_target <= s3_chroma_target_q;/chroma_target <= s3_chroma_target_q \& ~16'h2000;/
