s/ | (event_held != '0) | (core_events != '0));/ | (event_held != '0));/
