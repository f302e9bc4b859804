# buffers added by repair come without supply connections until the next global_connect
global_connect
