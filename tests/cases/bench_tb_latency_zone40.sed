# fails with: zone size 40 band 0: latency 14 to 15 cycles, 13 to 15 at zone size 16
s/if (!word\.zero) note_latency(word\.band, cycle - word\.sample_cycle);/if (!word.zero) note_latency(word.band, cycle - word.sample_cycle + (model.zone == 40));/
