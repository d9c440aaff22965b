u_scheduler/status_words[11]
