u_sampler.candidate_offset[0]
u_sampler.candidate_offset[1]
u_sampler.candidate_offset[2]
u_sampler.candidate_offset[3]
u_sampler.candidate_offset[4]
u_sampler.candidate_offset[5]
u_sampler.candidate_offset[6]
u_sampler.candidate_offset[7]
u_sampler.candidate_offset[8]
u_sampler.candidate_offset[9]
u_sampler.candidate_offset[10]
u_sampler.candidate_offset[11]
u_sampler.candidate_offset[12]
u_sampler.candidate_offset[13]
u_sampler.candidate_offset[14]
u_sampler.candidate_offset[15]
u_sampler.candidate_bin[0]
u_sampler.candidate_bin[1]
u_sampler.candidate_bin[2]
u_sampler.candidate_bin[3]
u_sampler.candidate_bin[4]
u_sampler.candidate_bin[5]
u_sampler.candidate_votes[0]
u_sampler.candidate_votes[1]
u_sampler.candidate_votes[2]
u_sampler.candidate_votes[3]
u_sampler.candidate_votes[4]
u_sampler.candidate_votes[5]
u_sampler.candidate_votes[6]
u_sampler.candidate_votes[7]
u_sampler.candidate_votes[8]
u_sampler.vote_restart
u_pivot.elected_here
u_pivot.value_nearer
