import random
import unittest

import bbf_model as model
import gen_cases


def decode(words):
    reassembler = model.Reassembler()
    reassembler.feed_words(words)
    if reassembler.partial:
        raise model.StreamError(f"unfinished fragments {sorted(reassembler.partial)}")
    return reassembler.pdus


def queued_block(pdus):
    block = model.Block()
    for pdu in pdus:
        block.receive(model.ingress_words(pdu))
    return block


def single_frame(block, beam, dfl, arrivals=None):
    def deliver(count):
        for pdu in arrivals.get(count, []):
            block.receive(model.ingress_words(pdu))

    packets = []
    block.fill(beam, dfl, packets, deliver if arrivals else None)
    return [(packet.kind, packet.queue, packet.size) for packet in packets]


def config_words(commands, length=None):
    return model.ingress_words(model.config_pdu(commands), length)


class Checksums(unittest.TestCase):
    def test_check_values(self):
        self.assertEqual(model.crc32_mpeg2(b"123456789"), 0x0376E6E7)
        self.assertEqual(model.crc8_bbheader(b"123456789"), 0xBC)

    def test_bbheader(self):
        header = model.bbheader(374)
        self.assertEqual(header[:9], bytes([0x60, 0, 0, 0, 0x0B, 0xB0, 0, 0, 0]))
        self.assertEqual(model.crc8_bbheader(header[:9]), header[9])

    def test_data_field_lengths(self):
        self.assertEqual(model.dfl_bytes(1, 1), 374)
        self.assertEqual(model.dfl_bytes(4, 1), 869)
        self.assertEqual(model.dfl_bytes(12, 0), 4826)
        self.assertEqual(model.dfl_bytes(11, 1), 7264)
        self.assertEqual(model.dfl_bytes(28, 1), 7264)


class FillDecision(unittest.TestCase):
    def test_exact_fit_then_nothing(self):
        block = queued_block([model.Pdu(2, 0, 0x0800, bytes(10))])
        self.assertEqual(single_frame(block, 2, 14), [("whole", 4, 10)])

    def test_short_remainder_pads(self):
        for remaining in range(1, 8):
            block = queued_block([model.Pdu(2, 0, 0x0800, bytes(100))])
            self.assertEqual(single_frame(block, 2, remaining), [("padding", -1, remaining)])
        block = queued_block([model.Pdu(2, 0, 0x0800, bytes(1))])
        self.assertEqual(single_frame(block, 2, 5), [("whole", 4, 1)])

    def test_first_fragment_needs_eight_bytes(self):
        block = queued_block([model.Pdu(2, 0, 0x0800, bytes(5))])
        self.assertEqual(single_frame(block, 2, 8), [("first", 4, 1)])
        block = queued_block([model.Pdu(2, 0, 0x0800, bytes(5))])
        self.assertEqual(single_frame(block, 2, 7), [("padding", -1, 7)])

    def test_middle_leaves_one_byte_for_last(self):
        block = queued_block([model.Pdu(2, 0, 0x0800, bytes(100))])
        self.assertEqual(single_frame(block, 2, 50), [("first", 4, 43)])
        self.assertEqual(single_frame(block, 2, 61), [("middle", 4, 56), ("padding", -1, 2)])
        self.assertEqual(single_frame(block, 2, 7), [("padding", -1, 7)])
        self.assertEqual(single_frame(block, 2, 8), [("last", 4, 1)])

    def test_class_order_and_resume_first(self):
        block = queued_block([model.Pdu(5, 1, 0x0800, bytes(30)), model.Pdu(5, 0, 0x0800, bytes(20))])
        self.assertEqual(single_frame(block, 5, 34), [("whole", 10, 20), ("first", 11, 3)])

        # A class 0 PDU that arrives while class 1 is cut goes ahead of the class 1 fragment.
        block.receive(model.ingress_words(model.Pdu(5, 0, 0x0800, bytes(20))))
        self.assertEqual(single_frame(block, 5, 60), [("whole", 10, 20), ("last", 11, 27), ("padding", -1, 2)])

    def test_class_zero_then_resume_then_class_one(self):
        block = queued_block([model.Pdu(5, 1, 0x0800, bytes(30))])
        self.assertEqual(single_frame(block, 5, 20), [("first", 11, 13)])
        block.receive(model.ingress_words(model.Pdu(5, 0, 0x0800, bytes(20))))
        block.receive(model.ingress_words(model.Pdu(5, 1, 0x0800, bytes(10))))
        self.assertEqual(single_frame(block, 5, 100),
                         [("whole", 10, 20), ("last", 11, 17), ("whole", 11, 10), ("padding", -1, 38)])

    def test_class_zero_arrival_waits_for_next_frame(self):
        block = queued_block([model.Pdu(5, 1, 0x0800, bytes(20)), model.Pdu(5, 1, 0x0800, bytes(20))])
        arrivals = {1: [model.Pdu(5, 0, 0x0800, bytes(20))]}
        self.assertEqual(single_frame(block, 5, 100, arrivals),
                         [("whole", 11, 20), ("whole", 11, 20), ("padding", -1, 52)])
        self.assertEqual(single_frame(block, 5, 30), [("whole", 10, 20), ("padding", -1, 6)])

    def test_class_zero_ahead_of_class_one_fragment(self):
        block = queued_block([model.Pdu(5, 1, 0x0800, bytes(20)), model.Pdu(5, 1, 0x0800, bytes(100))])
        arrivals = {1: [model.Pdu(5, 0, 0x0800, bytes(20))]}
        self.assertEqual(single_frame(block, 5, 80, arrivals), [("whole", 11, 20), ("first", 11, 49)])
        self.assertEqual(single_frame(block, 5, 100), [("whole", 10, 20), ("last", 11, 51), ("padding", -1, 18)])

    def test_class_zero_left_for_class_one_fragment(self):
        # A class 0 PDU that does not fit whole beside a class 1 fragment is not cut: class 1
        # resumes, cuts nothing new, and the class 0 PDU is cut in the next frame.
        block = queued_block([model.Pdu(5, 1, 0x0800, bytes(100))])
        self.assertEqual(single_frame(block, 5, 50), [("first", 11, 43)])
        block.receive(model.ingress_words(model.Pdu(5, 0, 0x0800, bytes(200))))
        block.receive(model.ingress_words(model.Pdu(5, 1, 0x0800, bytes(100))))
        self.assertEqual(single_frame(block, 5, 100), [("last", 11, 57), ("padding", -1, 36)])
        self.assertEqual(single_frame(block, 5, 100), [("first", 10, 93)])

    def test_class_zero_keeps_room_for_class_one_last(self):
        # Saturated class 0 whose whole packets fill the data field still leaves the last fragment
        # of a cut class 1 PDU its place in the next frame.
        block = queued_block([model.Pdu(0, 1, 0x0800, bytes(1162))])
        self.assertEqual(single_frame(block, 0, 869), [("first", 1, 862)])
        for _ in range(40):
            block.receive(model.ingress_words(model.Pdu(0, 0, 0x0800, bytes(75))))
        self.assertEqual(single_frame(block, 0, 869),
                         [("whole", 0, 75)] * 7 + [("last", 1, 300), ("padding", -1, 9)])
        self.assertEqual(single_frame(block, 0, 869), [("whole", 0, 75)] * 11)

    def test_long_class_one_fragment_goes_on_as_middle(self):
        # With no room for the last fragment class 0 takes nothing, and class 1 fills the field.
        block = queued_block([model.Pdu(0, 1, 0x0800, bytes(2000))])
        self.assertEqual(single_frame(block, 0, 869), [("first", 1, 862)])
        for _ in range(20):
            block.receive(model.ingress_words(model.Pdu(0, 0, 0x0800, bytes(75))))
        self.assertEqual(single_frame(block, 0, 869), [("middle", 1, 866)])
        self.assertEqual(single_frame(block, 0, 869),
                         [("whole", 0, 75)] * 7 + [("last", 1, 272), ("padding", -1, 37)])

    def test_owned_beam_is_padding(self):
        block = queued_block([model.Pdu(0, 0, 0x0800, bytes(20))])
        frame = block.next_frame(0, beam_owned_by_other=True)
        self.assertEqual([packet.kind for packet in frame.packets], ["padding"])
        self.assertEqual(len(block.buffer.queues[0].pdus), 1)


class Ingress(unittest.TestCase):
    def test_drops(self):
        block = model.Block()
        good = model.Pdu(1, 0, 0x0800, bytes(9))
        block.receive(model.ingress_words(good, length=10))
        block.receive(model.ingress_words(good, length=13))
        block.receive(model.ingress_words(model.Pdu(16, 0, 0x0800, bytes(8))))
        block.receive(model.ingress_words(model.Pdu(1, 0, 0x0800, bytes(4)), length=0))
        words = model.ingress_words(good)
        block.receive(words[1:])
        self.assertEqual(len(block.dropped), 4)
        self.assertEqual(len(block.buffer.queues[2].pdus), 0)

    def test_quota_and_space(self):
        block = model.Block()
        for beam in (1, 1, 1, 2, 3):
            block.receive(model.ingress_words(model.Pdu(beam, 1, 0x0800, bytes(4080))))
        self.assertEqual([len(block.buffer.queues[number].pdus) for number in (3, 5, 7)], [2, 1, 0])
        self.assertEqual(block.buffer.queues[3].occupancy(), 128)
        self.assertEqual(len(block.dropped), 2)

    def test_queue_drained_at_page_end_keeps_its_page(self):
        block = queued_block([model.Pdu(2, 0, 0x0800, bytes(60))])
        self.assertEqual(block.buffer.queues[4].tail_words, model.PAGE_WORDS)
        single_frame(block, 2, 64)
        self.assertEqual(block.buffer.queues[4].occupancy(), 1)
        block.receive(model.ingress_words(model.Pdu(2, 0, 0x0800, bytes(4))))
        self.assertEqual(block.buffer.queues[4].allocated, 1)
        single_frame(block, 2, 8)
        self.assertEqual(block.buffer.queues[4].occupancy(), 1)
        self.assertEqual(block.buffer.free_pages, model.NUM_PAGES - 2 * model.NUM_BEAMS)

    def test_configuration_packet_length_rules(self):
        commands = [model.modcod_write(2, 5, 1), model.modcod_write(3, 6, 1), model.modcod_write(4, 7, 1)]

        # Bad length, then class and ptype ignored
        block = model.Block()
        block.receive(config_words(commands, length=0))
        block.receive(config_words(commands, length=4084))
        self.assertEqual(block.config.modcod[2:5], [(4, 1)] * 3)
        words = config_words(commands)
        words[0].traffic_class = 1
        words[0].ptype = 0x86DD
        block.receive(words)
        self.assertEqual(block.config.modcod[2:5], [(5, 1), (6, 1), (7, 1)])
        self.assertEqual(len(block.dropped), 2)

        # Early eop: the eop word is not applied
        block = model.Block()
        block.receive(config_words(commands[:2], length=12))
        self.assertEqual(block.config.modcod[2:4], [(5, 1), (4, 1)])

        # No eop on the last expected word: that word and the rest are not applied
        block = model.Block()
        block.receive(config_words(commands, length=8))
        self.assertEqual(block.config.modcod[2:5], [(5, 1), (4, 1), (4, 1)])

        # Wrong empty count on the eop word
        block = model.Block()
        block.receive(config_words(commands[:2], length=7))
        self.assertEqual(block.config.modcod[2:4], [(5, 1), (4, 1)])

        # A sop ends the packet in progress and keeps what it applied
        block = model.Block()
        words = config_words(commands[:2], length=12)
        words[1].eop = 0
        block.receive(words + config_words([model.modcod_write(4, 8, 0)]))
        self.assertEqual(block.config.modcod[2:5], [(5, 1), (6, 1), (8, 0)])
        self.assertEqual(len(block.dropped), 1)

    def test_rate_nine_tenths_is_a_normal_frame(self):
        block = model.Block()
        block.receive(config_words([model.modcod_write(0, 28, 1), model.modcod_write(1, 10, 1)]))
        self.assertEqual(block.config.modcod[0:2], [(28, 0), (10, 1)])
        frame = block.next_frame(0)
        self.assertEqual((frame.short, frame.dfl), (0, 7264))

    def test_dwell_frames_zero_means_256(self):
        block = model.Block()
        block.receive(model.ingress_words(model.config_pdu([
            model.dwell_write(1, 0, 4, 0),
            model.dwell_write(1, 1, 5, 1),
            model.dwell_length(1, 2),
            model.dwell_activate(1)])))
        beams = [block.next_frame(1).beam for _ in range(258)]
        self.assertEqual(beams, [4] * 256 + [5, 4])

    def test_dwell_activation_waits_for_wrap(self):
        block = model.Block()
        block.receive(model.ingress_words(model.config_pdu([
            model.dwell_write(0, 0, 4, 2),
            model.dwell_write(0, 1, 5, 1),
            model.dwell_length(0, 2)])))
        self.assertEqual(block.next_frame(0).beam, 0)
        block.receive(model.ingress_words(model.config_pdu([model.dwell_activate(0)])))
        beams = [block.next_frame(0).beam for _ in range(6)]
        self.assertEqual(beams, [4, 4, 5, 4, 4, 5])


class RoundTrip(unittest.TestCase):
    def test_random_traffic(self):
        generator = random.Random(7)
        block = model.Block()
        block.receive(model.ingress_words(model.config_pdu([
            model.dwell_write(0, 0, 0, 2), model.dwell_write(0, 1, 6, 1),
            model.dwell_length(0, 2), model.dwell_activate(0),
            model.modcod_write(0, 1, 1), model.modcod_write(6, 5, 1)])))
        sent = []
        words = []
        for _ in range(30):
            beam = generator.choice((0, 6))
            length = generator.choice((1, 2, 3, 4, 5, 360, 700, generator.randint(1, 1500)))
            pdu = model.Pdu(beam, generator.randint(0, 1), generator.randint(0, 0xFFFF), generator.randbytes(length))
            block.receive(model.ingress_words(pdu))
            sent.append(pdu)
            if generator.random() < 0.5:
                words += block.next_frame(0).words()
        while any(queue.pdus for queue in block.buffer.queues):
            words += block.next_frame(0).words()
        self.assertFalse(block.dropped)

        received = decode(words)
        owner = {pdu.data: 2 * pdu.beam + pdu.traffic_class for pdu in sent}
        self.assertEqual(sorted(data for _, _, data in received), sorted(owner))
        for queue in set(owner.values()):
            expected = [pdu.data for pdu in sent if owner[pdu.data] == queue]
            got = [data for _, _, data in received if owner[data] == queue]
            self.assertEqual(got, expected)

        # Drained queues keep exactly their last page.
        self.assertTrue(all(queue.occupancy() == 1 for queue in block.buffer.queues))
        self.assertEqual(block.buffer.free_pages, model.NUM_PAGES - 2 * model.NUM_BEAMS)


class DirectedCase(unittest.TestCase):
    def setUp(self):
        self.ingress = model.read_memh(gen_cases.CASES / "fill_ingress.memh", "F" * 20)
        self.carrier = model.read_memh(gen_cases.CASES / "fill_carrier_a.memh", "F" * 6)

    def test_files_are_current(self):
        files, _, _ = gen_cases.build()
        for name, text in files.items():
            self.assertEqual((gen_cases.CASES / name).read_text(), text, name)

    def test_carrier_file_from_ingress_file(self):
        block = model.Block()
        block.receive([model.parse_ingress_line(line) for line in self.ingress])
        expected = []
        while len(expected) < len(self.carrier):
            expected += [model.carrier_line(word) for word in block.next_frame(0).words()]
        self.assertEqual(expected, self.carrier)

    def test_carrier_file_delivers_every_pdu_in_order(self):
        pdus = gen_cases.traffic()
        received = decode([model.parse_carrier_line(line) for line in self.carrier])
        for queue in {2 * pdu.beam + pdu.traffic_class for pdu in pdus}:
            expected = [(pdu.ptype, pdu.data) for pdu in pdus if 2 * pdu.beam + pdu.traffic_class == queue]
            got = [(ptype, data) for _, ptype, data in received if (ptype, data) in expected]
            self.assertEqual(got, expected)
        self.assertEqual(len(received), len(pdus))

    def test_corrupted_stream_is_rejected(self):
        words = [model.parse_carrier_line(line) for line in self.carrier]
        decode(words)
        corruptions = {
            "payload byte": lambda stream: stream[200].__setattr__("data", stream[200].data ^ 0x0100),
            "header byte": lambda stream: stream[0].__setattr__("data", stream[0].data ^ 0x0001),
            "lost word": lambda stream: stream.pop(300),
            "lost eop": lambda stream: stream[len(stream) - 1].__setattr__("eop", 0),
            "late empty": lambda stream: stream[5].__setattr__("empty", 1),
        }
        for name, corrupt in corruptions.items():
            stream = [model.parse_carrier_line(line) for line in self.carrier]
            corrupt(stream)
            with self.subTest(name):
                with self.assertRaises(model.StreamError):
                    decode(stream)


if __name__ == "__main__":
    unittest.main()
